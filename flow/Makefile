# Layout of the slice and the decoder

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
FLOW_DIR := $(ROOT)/flow
-include $(ROOT)/tools/tools.mk
-include $(ROOT)/tools/layout.mk

BUILD_DIR ?= $(ROOT)/build
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PNR_THREADS ?= 8
PYTHON ?= python3
MAGICK ?= magick

SLICE_NETLIST ?= $(ROOT)/build/slice/synth/qldpc_slice.v
SLICE_SDC ?= $(ROOT)/constraints/slice.sdc
DECODER_NETLIST ?= $(ROOT)/build/decoder/synth/qldpc_decoder.v
DECODER_SDC ?= $(ROOT)/constraints/decoder.sdc
PLL_LEF ?= $(ROOT)/views/core_pll.lef

# The netlist and SDC are copied in as the synthesis step's results, and make
# is told (-o) not to rebuild them. That also hides a new netlist from the
# steps after them, so the first of those steps is removed before each run.

# The platform bars SDF* and ICG*, which the swap has put in, and maps flops
# to DFFHQx4, which has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

.PHONY: place-slice cts-slice route-slice final-slice place-decoder cts-decoder route-decoder final-decoder \
  floorplan-slice floorplan-decoder check-floorplan-test check-chains-fault require-tools keys-slice keys-decoder \
  views views-slice views-decoder FORCE

require-tools:
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set (tools/tools.mk)"; exit 1; }
	@test -n "$(OPENROAD_GUI_EXE)" || { echo "OPENROAD_GUI_EXE is not set (tools/tools.mk)"; exit 1; }
	@test -d "$(FLOW_HOME)" || { echo "FLOW_HOME does not name the flow scripts"; exit 1; }

# Input keys
# A stage runs again only when the content of its inputs changes, whatever
# the file dates say. Each stage that finishes leaves a file named by its
# key in the level's keys folder, and each key takes in the key of the stage
# before. A stage that starts removes its own key file and those of the
# later stages, which would otherwise pass for results of inputs seen before.
# $(call layout_key,files,text)
layout_key = $(firstword $(shell { $(if $(1),cat $(1) 2>/dev/null;) echo "$(2)"; } | sha256sum))

# Inputs of every stage: the flow's scripts, the tools' settings, and the
# settings that this file passes on the command line. The scripts of the
# finished views are no layout inputs.
VIEW_SCRIPTS = $(addprefix $(FLOW_DIR)/scripts/,write_final_views.tcl write_mode_sdc.tcl check_gds_merge.py)
FLOW_SCRIPTS = $(filter-out $(VIEW_SCRIPTS),$(wildcard $(FLOW_DIR)/scripts/*.tcl $(FLOW_DIR)/scripts/*.py)) \
  $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/check_floorplan.py $(ROOT)/tools/tools.mk $(ROOT)/tools/layout.mk
FLOW_SETTINGS = $(FLOW_HOME) $(PNR_EXE) $(DONT_USE)

slack_pending = $(shell grep -qs '^$(1):slack[[:space:]]' $(ROOT)/signoff/pending && echo 1)
routing_pending = $(shell grep -qs '^$(1):routing[[:space:]]' $(ROOT)/signoff/pending && echo 1)

FORCE:

# Slice

SLICE_OUT = $(BUILD_DIR)/slice
SLICE_WORK = $(SLICE_OUT)/layout/work
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/slice/base
SLICE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/slice/config.mk WORK_HOME=$(SLICE_WORK) \
  FLOW_DIR=$(FLOW_DIR) FLOORPLAN_DIR=$(SLICE_OUT)/floorplan \
  SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS="$(DONT_USE)"

SLICE_FLOORPLAN = $(PYTHON) $(FLOW_DIR)/floorplan.py slice --netlist $(SLICE_NETLIST) \
  --platform $(PLATFORM_DIR) --out $(SLICE_OUT)/floorplan

floorplan-slice:
	$(SLICE_FLOORPLAN)

SLICE_MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_128x64 fakeram7_256x32

SLICE_MACRO_LIBS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
SLICE_MACRO_LEFS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# The timing ECO works on the routed slice before the fill, as at the top,
# on the func mode's constraints with both corners loaded. Without it
# slice-45 missed hold at the fast corner on three ld_data inputs, by up to
# 1.8 ps, after the route's extraction. Hold keeps the tree step's 10 ps,
# which also covers the 4 to 6 ps by which flat timing reads hold inside a
# slice worse.
SLICE_ECO_SETUP_MARGIN ?= 10
SLICE_ECO_HOLD_MARGIN ?= 10

# A clock slew ECO runs on each routed level ahead of its timing ECO. Sign-off
# allows 60 ps at every clock pin at the typical corner, which is about 72 ps
# at the slow corner (slice-50 read 89.8 and 75.2 ps on one pin), so the ECO
# holds the slow corner to 65 ps.
CLOCK_SLEW_LIMIT ?= 65
CLOCK_SLEW_CELL ?= BUFx12f_ASAP7_75t_SL
CLOCK_SLEW_LOAD_CELL ?= BUFx4f_ASAP7_75t_SL
CLOCK_SLEW = CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_SLEW_CELL=$(CLOCK_SLEW_CELL) \
  CLOCK_SLEW_LOAD_CELL=$(CLOCK_SLEW_LOAD_CELL)
SLICE_ECO = cd $(SLICE_OUT)/layout && RESULTS=$(SLICE_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_DIR=$(FLOW_DIR) ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
  MACRO_LIBS="$(SLICE_MACRO_LIBS)" DONT_USE_CELLS="$(DONT_USE)" OMP_NUM_THREADS=$(PNR_THREADS)

# Slice keys
SLICE_KEYS = $(SLICE_OUT)/layout/keys
SLICE_PLACE_INPUTS = $(SLICE_NETLIST) $(SLICE_SDC) $(FLOW_DIR)/slice/config.mk \
  $(filter-out $(wildcard $(FLOW_DIR)/scripts/*decoder*),$(FLOW_SCRIPTS))
SLICE_PLACE_KEY := $(call layout_key,$(SLICE_PLACE_INPUTS),$(FLOW_SETTINGS))
SLICE_CTS_KEY := $(call layout_key,,cts $(SLICE_PLACE_KEY))
SLICE_GRT_KEY := $(call layout_key,,grt $(SLICE_CTS_KEY))
SLICE_ROUTE_KEY := $(call layout_key,$(CLOCK_SLEW_ECO_TCL) $(ROUTE_ECO_TCL_slice) $(ROUTE_CHECK_TCL),route $(SLICE_GRT_KEY) $(SLICE_ECO_SETUP_MARGIN) $(SLICE_ECO_HOLD_MARGIN) $(CLOCK_SLEW))
SLICE_FINAL_KEY := $(call layout_key,,final $(SLICE_ROUTE_KEY))
SLICE_PLACED = $(SLICE_KEYS)/place.$(SLICE_PLACE_KEY)
SLICE_CTS_DONE = $(SLICE_KEYS)/cts.$(SLICE_CTS_KEY)
SLICE_GRT_DONE = $(SLICE_KEYS)/grt.$(SLICE_GRT_KEY)
SLICE_ROUTED = $(SLICE_KEYS)/route.$(SLICE_ROUTE_KEY)
SLICE_FINISHED = $(SLICE_KEYS)/final.$(SLICE_FINAL_KEY)

# The placed slice's views let the top start before the slice is finished.
# CI finishes the slice first, which writes them again, so it leaves them
# out (SLICE_PLACED_VIEWS=0).
SLICE_PLACED_VIEWS ?= 1

$(SLICE_PLACED): $(if $(wildcard $(SLICE_RESULTS)/3_place.odb),,FORCE)
	rm -f $(SLICE_KEYS)/*
	$(SLICE_FLOORPLAN)
	mkdir -p $(SLICE_RESULTS) $(SLICE_OUT)/views
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	rm -f $(SLICE_RESULTS)/1_synth.*
	$(SLICE_FLOW) -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc place
	cd $(SLICE_OUT)/layout && RESULTS=$(SLICE_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LIBS="$(SLICE_MACRO_LIBS)" MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	  OMP_NUM_THREADS=$(PNR_THREADS) \
	  $(PNR_EXE) -exit $(FLOW_DIR)/scripts/report_place.tcl 2>&1 | tee report_place.log
ifeq ($(SLICE_PLACED_VIEWS),1)
	grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_OUT)/views/view.sdc
	for view in slow:SS typical:TT fast:FF; do \
	  cd $(SLICE_OUT)/layout && RESULTS=$(SLICE_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LIBS="$(SLICE_MACRO_LIBS)" VIEW_SDC=$(SLICE_OUT)/views/view.sdc \
	    VIEWS=$(SLICE_OUT)/views DESIGN=qldpc_slice VIEW=$${view%:*} CORNER=$${view#*:} STAGE=place \
	    $(PNR_EXE) -exit $(FLOW_DIR)/scripts/write_views.tcl 2>&1 | tee write_views_$${view%:*}.log; \
	done
else
	rm -f $(SLICE_OUT)/views/qldpc_slice*
endif
	cd $(SLICE_OUT)/layout && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(SLICE_MACRO_LEFS)" DEF=placed.def IMAGE=placed_full.png WIDTH=1600 \
	  $(OPENROAD_GUI_EXE) -exit $(FLOW_DIR)/scripts/picture.tcl
	$(MAGICK) $(SLICE_OUT)/layout/placed_full.png -resize x800 $(SLICE_OUT)/layout/placed.png
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py slice $(SLICE_OUT)/layout/placed.def \
	  --settings $(SLICE_OUT)/floorplan/settings.json --config $(FLOW_DIR)/slice/config.mk \
	  --platform $(PLATFORM_DIR)
	mkdir -p $(SLICE_KEYS)
	{ sha256sum $(SLICE_PLACE_INPUTS); echo "$(FLOW_SETTINGS)"; } > $@

# Slice clock tree and routing

# Each stage starts from the saved database of the one before. Negative
# slack after routing stops a level unless the pending list holds a row for
# that level's slack.
SLICE_LATE_FLOW = $(SLICE_FLOW) BOTH_CORNERS=1
# The route stage counts the violations of the finished route, after its
# ECOs and fill, since the router's own report comes before them.
SLICE_DRC_REPORT = $(SLICE_WORK)/reports/asap7/slice/base/5_route_drc_final.rpt
SLICE_CHECK = cd $(SLICE_OUT)/layout && RESULTS=$(SLICE_RESULTS) ROUTE_DRC_REPORT=$(SLICE_DRC_REPORT) \
  OMP_NUM_THREADS=$(PNR_THREADS)
SLICE_REPORT = cd $(SLICE_OUT)/layout && RESULTS=$(SLICE_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SLACK_PENDING=$(call slack_pending,slice) \
  REPORTS=$(SLICE_WORK)/reports/asap7/slice/base ROUTE_DRC_REPORT=$(SLICE_DRC_REPORT) \
  MACRO_LIBS="$(SLICE_MACRO_LIBS)" COLUMN_USAGE=1 OMP_NUM_THREADS=$(PNR_THREADS)

$(SLICE_CTS_DONE): $(SLICE_PLACED) $(if $(wildcard $(SLICE_RESULTS)/4_cts.odb),,FORCE)
	rm -f $(SLICE_KEYS)/{cts,grt,route,final}.*
	$(SLICE_LATE_FLOW) do-cts
	$(SLICE_REPORT) STAGE=cts $(PNR_EXE) -exit $(FLOW_DIR)/scripts/route_report.tcl 2>&1 | tee cts_report.log
	touch $@

$(SLICE_GRT_DONE): $(SLICE_CTS_DONE) $(if $(wildcard $(SLICE_RESULTS)/5_1_grt.odb),,FORCE)
	rm -f $(SLICE_KEYS)/{grt,route,final}.*
	$(SLICE_LATE_FLOW) do-5_1_grt
	$(SLICE_REPORT) STAGE=grt $(PNR_EXE) -exit $(FLOW_DIR)/scripts/route_report.tcl 2>&1 | tee grt_report.log
	touch $@

$(SLICE_ROUTED): $(SLICE_GRT_DONE) $(if $(wildcard $(SLICE_RESULTS)/5_route.odb),,FORCE)
	rm -f $(SLICE_KEYS)/{route,final}.*
	$(SLICE_LATE_FLOW) do-5_2_route
	cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_before_eco.odb
	$(SLICE_ECO) $(CLOCK_SLEW) $(PNR_EXE) -exit $(CLOCK_SLEW_ECO_TCL) 2>&1 | tee clock_slew_eco.log
	$(SLICE_ECO) $(PNR_EXE) -exit $(ROUTE_ECO_TCL_slice) 2>&1 | tee route_eco.log
	$(SLICE_LATE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $(SLICE_DRC_REPORT)
	$(SLICE_CHECK) $(PNR_EXE) -exit $(ROUTE_CHECK_TCL) 2>&1 | tee route_check.log
	$(SLICE_REPORT) STAGE=route $(PNR_EXE) -exit $(FLOW_DIR)/scripts/route_report.tcl 2>&1 | tee route_report.log
	cd $(SLICE_OUT)/layout && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(SLICE_MACRO_LEFS)" DEF=final.def IMAGE=routed_full.png WIDTH=1600 \
	  $(OPENROAD_GUI_EXE) -exit $(FLOW_DIR)/scripts/picture.tcl
	$(MAGICK) $(SLICE_OUT)/layout/routed_full.png -resize x800 $(SLICE_OUT)/layout/routed.png
	touch $@

# Finishing: the flow's final report and GDS merge, then the views that the
# top reads, written again from the routed slice one corner a session.
$(SLICE_FINISHED): $(SLICE_ROUTED) $(if $(wildcard $(SLICE_OUT)/layout/final.gds),,FORCE)
	rm -f $(SLICE_KEYS)/final.*
	rm -f $(SLICE_RESULTS)/6_*
	$(SLICE_LATE_FLOW) do-finish
	$(SLICE_LATE_FLOW) do-gds
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_OUT)/layout/final.def
	grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_OUT)/views/view.sdc
	for view in slow:SS typical:TT fast:FF; do \
	  cd $(SLICE_OUT)/layout && RESULTS=$(SLICE_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LIBS="$(SLICE_MACRO_LIBS)" VIEW_SDC=$(SLICE_OUT)/views/view.sdc SDC_NO_DRIVERS=1 \
	    VIEWS=$(SLICE_OUT)/views DESIGN=qldpc_slice VIEW=$${view%:*} CORNER=$${view#*:} STAGE=final \
	    OMP_NUM_THREADS=$(PNR_THREADS) \
	    $(PNR_EXE) -exit $(FLOW_DIR)/scripts/write_views.tcl 2>&1 | tee write_views_final_$${view%:*}.log; \
	done
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_OUT)/layout/final.gds
	touch $@

place-slice: require-tools $(SLICE_PLACED)

cts-slice: require-tools $(SLICE_CTS_DONE)

route-slice: require-tools $(SLICE_ROUTED)

final-slice: require-tools $(SLICE_FINISHED)

# Decoder

DECODER_OUT = $(BUILD_DIR)/decoder
DECODER_WORK = $(DECODER_OUT)/layout/work
DECODER_RESULTS = $(DECODER_WORK)/results/asap7/decoder/base
SLICE_VIEWS ?= $(SLICE_OUT)/views
PLL_LIB ?= $(ROOT)/views/core_pll_slow.lib
PLL_FAST_LIB ?= $(ROOT)/views/core_pll_fast.lib
SLICE_GDS ?= $(SLICE_OUT)/layout/final.gds
DECODER_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/decoder/config.mk WORK_HOME=$(DECODER_WORK) \
  FLOW_DIR=$(FLOW_DIR) FLOORPLAN_DIR=$(DECODER_OUT)/floorplan \
  DECODER_NETLIST=$(DECODER_NETLIST) DECODER_SDC=$(DECODER_SDC) \
  SLICE_VIEWS=$(SLICE_VIEWS) PLL_LEF=$(PLL_LEF) PLL_LIB=$(PLL_LIB) \
  PLL_FAST_LIB=$(PLL_FAST_LIB) SLICE_GDS=$(SLICE_GDS) LAYOUT_TOOL_TCL=$(LAYOUT_TOOL_TCL_decoder) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS="$(DONT_USE)"

DECODER_FLOORPLAN = $(PYTHON) $(FLOW_DIR)/floorplan.py decoder --netlist $(DECODER_NETLIST) \
  --platform $(PLATFORM_DIR) --slice-settings $(SLICE_OUT)/floorplan/settings.json \
  --pll-lef $(PLL_LEF) --out $(DECODER_OUT)/floorplan

floorplan-decoder:
	$(DECODER_FLOORPLAN)

# Decoder keys
# Besides its own inputs the top reads the slice's outline settings, views
# and GDS, and the PLL's views. Each enters the key of the first stage that
# reads it, and the ECO's script and margins enter the route's key. Keys are
# read when make starts, so a slice rebuilt within one call of make reaches
# the top only at the next call. make ci and make signoff run each step in a
# call of its own.
DECODER_KEYS = $(DECODER_OUT)/layout/keys
DECODER_PLACE_INPUTS = $(DECODER_NETLIST) $(DECODER_SDC) $(FLOW_DIR)/decoder/config.mk \
  $(filter-out $(wildcard $(FLOW_DIR)/scripts/*slice*),$(FLOW_SCRIPTS)) $(LAYOUT_TOOL_TCL_decoder) \
  $(SLICE_OUT)/floorplan/settings.json $(SLICE_VIEWS)/qldpc_slice.lef $(SLICE_VIEWS)/qldpc_slice_slow.lib \
  $(PLL_LEF) $(PLL_LIB)
DECODER_CTS_INPUTS = $(SLICE_VIEWS)/qldpc_slice_fast.lib $(PLL_FAST_LIB)
DECODER_PLACE_KEY := $(call layout_key,$(DECODER_PLACE_INPUTS),$(FLOW_SETTINGS))
DECODER_CTS_KEY := $(call layout_key,$(DECODER_CTS_INPUTS),cts $(DECODER_PLACE_KEY) $(call routing_pending,decoder))
DECODER_GRT_KEY := $(call layout_key,,grt $(DECODER_CTS_KEY))
DECODER_PLACED = $(DECODER_KEYS)/place.$(DECODER_PLACE_KEY)
DECODER_CTS_DONE = $(DECODER_KEYS)/cts.$(DECODER_CTS_KEY)
DECODER_GRT_DONE = $(DECODER_KEYS)/grt.$(DECODER_GRT_KEY)

$(DECODER_PLACED): $(if $(wildcard $(DECODER_RESULTS)/3_place.odb),,FORCE)
	test -f $(SLICE_VIEWS)/qldpc_slice.lef -a -f $(SLICE_VIEWS)/qldpc_slice_slow.lib || \
	  { echo "no slice views in $(SLICE_VIEWS): run make final-slice"; exit 1; }
	rm -f $(DECODER_KEYS)/*
	$(DECODER_FLOORPLAN)
	mkdir -p $(DECODER_RESULTS)
	cp $(DECODER_NETLIST) $(DECODER_RESULTS)/1_2_yosys.v
	cp $(DECODER_SDC) $(DECODER_RESULTS)/1_2_yosys.sdc
	rm -f $(DECODER_RESULTS)/1_synth.*
	$(DECODER_FLOW) -o $(DECODER_RESULTS)/1_2_yosys.v -o $(DECODER_RESULTS)/1_2_yosys.sdc place
	cd $(DECODER_OUT)/layout && RESULTS=$(DECODER_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LIBS="$(SLICE_VIEWS)/qldpc_slice_slow.lib $(PLL_LIB)" \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 OMP_NUM_THREADS=$(PNR_THREADS) \
	  $(PNR_EXE) -exit $(FLOW_DIR)/scripts/report_place.tcl 2>&1 | tee report_place.log
	cd $(DECODER_OUT)/layout && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(SLICE_VIEWS)/qldpc_slice.lef $(PLL_LEF)" DEF=placed.def \
	  IMAGE=placed_full.png WIDTH=2400 \
	  $(OPENROAD_GUI_EXE) -exit $(FLOW_DIR)/scripts/picture.tcl
	$(MAGICK) $(DECODER_OUT)/layout/placed_full.png -resize x800 $(DECODER_OUT)/layout/placed.png
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py decoder $(DECODER_OUT)/layout/placed.def \
	  --settings $(DECODER_OUT)/floorplan/settings.json --config $(FLOW_DIR)/decoder/config.mk \
	  --platform $(PLATFORM_DIR) --lef $(SLICE_VIEWS)/qldpc_slice.lef --lef $(PLL_LEF)
	mkdir -p $(DECODER_KEYS)
	{ sha256sum $(DECODER_PLACE_INPUTS); echo "$(FLOW_SETTINGS)"; } > $@

# check_floorplan.py must fail on patched inputs
check-floorplan-test:
	$(PYTHON) $(FLOW_DIR)/tests/test_check_floorplan.py

# Its chain items must also fail on damaged copies of both placed DEFs: two
# links exchanged, a flop left out and a flop on another clock in the slice,
# and an AXI flop on a core chain, a slice chain left out and a spine flop
# left out in the decoder. Each copy must miss exactly the item it damages.
check-chains-fault:
	test -f $(SLICE_OUT)/layout/placed.def || { echo "no placed slice: run make place-slice"; exit 1; }
	test -f $(DECODER_OUT)/layout/placed.def || { echo "no placed decoder: run make place-decoder"; exit 1; }
	status=0; \
	$(PYTHON) $(FLOW_DIR)/tests/chain_faults.py slice $(SLICE_OUT)/layout/placed.def \
	  --settings $(SLICE_OUT)/floorplan/settings.json --config $(FLOW_DIR)/slice/config.mk \
	  --platform $(PLATFORM_DIR) --work $(SLICE_OUT)/layout/chain_faults || status=1; \
	$(PYTHON) $(FLOW_DIR)/tests/chain_faults.py decoder $(DECODER_OUT)/layout/placed.def \
	  --settings $(DECODER_OUT)/floorplan/settings.json --config $(FLOW_DIR)/decoder/config.mk \
	  --platform $(PLATFORM_DIR) --lef $(SLICE_VIEWS)/qldpc_slice.lef --lef $(PLL_LEF) \
	  --work $(DECODER_OUT)/layout/chain_faults || status=1; \
	exit $$status

# Decoder clock tree, routing and finishing, as for the slice

DECODER_LATE_FLOW = $(DECODER_FLOW) BOTH_CORNERS=1 ROUTING_PENDING=$(call routing_pending,decoder)
DECODER_DRC_REPORT = $(DECODER_WORK)/reports/asap7/decoder/base/5_route_drc_final.rpt
DECODER_CHECK = cd $(DECODER_OUT)/layout && RESULTS=$(DECODER_RESULTS) ROUTE_DRC_REPORT=$(DECODER_DRC_REPORT) \
  OMP_NUM_THREADS=$(PNR_THREADS)
DECODER_REPORT = cd $(DECODER_OUT)/layout && RESULTS=$(DECODER_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SLACK_PENDING=$(call slack_pending,decoder) ROUTING_PENDING=$(call routing_pending,decoder) \
  REPORTS=$(DECODER_WORK)/reports/asap7/decoder/base ROUTE_DRC_REPORT=$(DECODER_DRC_REPORT) \
  MACRO_LIBS="$(SLICE_VIEWS)/qldpc_slice_slow.lib $(PLL_LIB)" \
  MACRO_LIBS_FAST="$(SLICE_VIEWS)/qldpc_slice_fast.lib $(PLL_FAST_LIB)" OMP_NUM_THREADS=$(PNR_THREADS)

$(DECODER_CTS_DONE): $(DECODER_PLACED) $(if $(wildcard $(DECODER_RESULTS)/4_cts.odb),,FORCE)
	rm -f $(DECODER_KEYS)/{cts,grt,route,final}.*
	$(DECODER_LATE_FLOW) do-cts
	$(DECODER_REPORT) STAGE=cts $(PNR_EXE) -exit $(FLOW_DIR)/scripts/route_report.tcl 2>&1 | tee cts_report.log
	sha256sum $(DECODER_CTS_INPUTS) > $@

$(DECODER_GRT_DONE): $(DECODER_CTS_DONE) $(if $(wildcard $(DECODER_RESULTS)/5_1_grt.odb),,FORCE)
	rm -f $(DECODER_KEYS)/{grt,route,final}.*
	$(DECODER_LATE_FLOW) do-5_1_grt
	$(DECODER_REPORT) STAGE=grt $(PNR_EXE) -exit $(FLOW_DIR)/scripts/route_report.tcl 2>&1 | tee grt_report.log
	touch $@

# The timing ECO works on the routed database before the fill, and the
# database as routed is kept beside it. Its passes repair the func mode, then
# the hold of the shift mode, then the func mode again, and last the hold of
# the scan inputs.
# Hold keeps the tree step's 10 ps of margin in func mode. The shift pass
# repairs only real misses: with any margin the repair also pads every
# endpoint that meets hold narrowly, and on decoder-40 it put 2,361 hold
# buffers on the centre merge's func paths, which then missed setup by
# 65.4 ps. Setup keeps 40 ps: sign-off
# read decoder-32's worst path 4 ps slower than the repair's extraction, and
# flat timing measures the port budgets from the mean clock arrival over the
# slices' registers too, which lies about 35 ps earlier than the top's own
# (synd_ready at -24.7 ps flat and +11.6 ps at the top, decoder-33).
ECO_SETUP_MARGIN ?= 40
ECO_HOLD_MARGIN ?= 10
ECO_SHIFT_HOLD_MARGIN ?= -0.1
# A last shift-mode pass repairs the scan inputs' hold against a reference
# 30 ps earlier than the top's own, as flat timing reads it
# (flow/scripts/eco_scan_hold.sdc). On decoder-52's routed database it put
# 4 buffers on three scan inputs.
ECO_SCAN_HOLD_MARGIN ?= 30
ECO_SCAN_SDC = $(FLOW_DIR)/scripts/eco_scan_hold.sdc
DECODER_ECO = cd $(DECODER_OUT)/layout && RESULTS=$(DECODER_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_DIR=$(FLOW_DIR) ECO_SDC=$(DECODER_SDC) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  MACRO_LIBS="$(SLICE_VIEWS)/qldpc_slice_slow.lib $(PLL_LIB)" \
  MACRO_LIBS_FAST="$(SLICE_VIEWS)/qldpc_slice_fast.lib $(PLL_FAST_LIB)" \
  DONT_USE_CELLS="$(DONT_USE)" OMP_NUM_THREADS=$(PNR_THREADS)

# A clock ECO runs first, on the routed database and its extraction at the
# slow corner (decoder-59). It takes padding buffers out of the tree on the
# path to the latest register while the insertion delay from the PLL pin
# exceeds CLOCK_ECO_INSERTION, which keeps 10 ps of the limit of 640 ps. It
# then puts a buffer of CLOCK_ECO_DELAY_CELL (about 30 ps at the slow corner)
# ahead of the port registers of the stream and core scan ports that are
# clocked more than CLOCK_ECO_PORT_WINDOW before the register mean, against
# sign-off's bound of 5% of the period (37 ps). A BUFx2 gave 45 ps but left
# 105.6 ps of slew on 21 registers at the slow corner and 69.1 ps at the
# typical one, over sign-off's 60 ps (decoder-60). A padding buffer whose two
# nets hold more than CLOCK_ECO_JOINED_WIRE um stays in, because joining a
# trunk's nets of 128 and 112 um made the south row 19 ps later (decoder-62).
CLOCK_ECO_INSERTION ?= 630
CLOCK_ECO_ROUNDS ?= 4
CLOCK_ECO_PORT_WINDOW ?= 20
CLOCK_ECO_DELAY_CELL ?= BUFx4f_ASAP7_75t_R
CLOCK_ECO_JOINED_WIRE ?= 150
CLOCK_ECO_PORTS = synd_valid synd_ready synd_data* synd_last corr_valid corr_ready corr_data* corr_last \
  corr_converged corr_iterations* scan_in* scan_out*
CLOCK_ECO = CLOCK_ECO_SOURCE=u_pll/clk_out CLOCK_ECO_INSERTION=$(CLOCK_ECO_INSERTION) \
  CLOCK_ECO_ROUNDS=$(CLOCK_ECO_ROUNDS) CLOCK_ECO_PORT_WINDOW=$(CLOCK_ECO_PORT_WINDOW) \
  CLOCK_ECO_DELAY_CELL=$(CLOCK_ECO_DELAY_CELL) CLOCK_ECO_JOINED_WIRE=$(CLOCK_ECO_JOINED_WIRE) \
  CLOCK_ECO_PORTS="$(CLOCK_ECO_PORTS)"

DECODER_ROUTE_INPUTS = $(CLOCK_ECO_TCL_decoder) $(CLOCK_SLEW_ECO_TCL) $(ROUTE_ECO_TCL_decoder) $(ROUTE_CHECK_TCL) \
  $(ECO_SCAN_SDC)
DECODER_FINAL_INPUTS = $(SLICE_GDS)
DECODER_ROUTE_KEY := $(call layout_key,$(DECODER_ROUTE_INPUTS),route $(DECODER_GRT_KEY) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SHIFT_HOLD_MARGIN) $(ECO_SCAN_HOLD_MARGIN) $(CLOCK_ECO) $(CLOCK_SLEW))
DECODER_FINAL_KEY := $(call layout_key,$(DECODER_FINAL_INPUTS),final $(DECODER_ROUTE_KEY))
DECODER_ROUTED = $(DECODER_KEYS)/route.$(DECODER_ROUTE_KEY)
DECODER_FINISHED = $(DECODER_KEYS)/final.$(DECODER_FINAL_KEY)

$(DECODER_ROUTED): $(DECODER_GRT_DONE) $(if $(wildcard $(DECODER_RESULTS)/5_route.odb),,FORCE)
	rm -f $(DECODER_KEYS)/{route,final}.*
	$(DECODER_LATE_FLOW) do-5_2_route
	cp $(DECODER_RESULTS)/5_2_route.odb $(DECODER_RESULTS)/5_2_route_before_eco.odb
	$(DECODER_ECO) $(CLOCK_ECO) $(PNR_EXE) -exit $(CLOCK_ECO_TCL_decoder) 2>&1 | tee clock_eco.log
	$(DECODER_ECO) ECO_MODE=func $(CLOCK_SLEW) $(PNR_EXE) -exit $(CLOCK_SLEW_ECO_TCL) 2>&1 | tee clock_slew_eco.log
	$(DECODER_ECO) $(PNR_EXE) -exit $(ROUTE_ECO_TCL_decoder) 2>&1 | tee route_eco_func.log
	$(DECODER_ECO) ECO_MODE=shift ECO_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) $(PNR_EXE) -exit $(ROUTE_ECO_TCL_decoder) 2>&1 | tee route_eco_shift.log
	$(DECODER_ECO) $(PNR_EXE) -exit $(ROUTE_ECO_TCL_decoder) 2>&1 | tee route_eco_func2.log
	$(DECODER_ECO) ECO_MODE=shift ECO_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) ECO_SDC=$(ECO_SCAN_SDC) \
	  ECO_BASE_SDC=$(DECODER_SDC) ECO_SCAN_HOLD_MARGIN=$(ECO_SCAN_HOLD_MARGIN) \
	  $(PNR_EXE) -exit $(ROUTE_ECO_TCL_decoder) 2>&1 | tee route_eco_scan.log
	$(DECODER_LATE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	rm -f $(DECODER_DRC_REPORT)
	$(DECODER_CHECK) $(PNR_EXE) -exit $(ROUTE_CHECK_TCL) 2>&1 | tee route_check.log
	$(DECODER_REPORT) STAGE=route $(PNR_EXE) -exit $(FLOW_DIR)/scripts/route_report.tcl 2>&1 | tee route_report.log
	sha256sum $(DECODER_ROUTE_INPUTS) > $@

# With an unfinished route the final report's extraction stops on the
# route's faults after the final database is written; while the routing is
# pending the flow goes on from that database.
$(DECODER_FINISHED): $(DECODER_ROUTED) $(if $(wildcard $(DECODER_OUT)/layout/final.gds),,FORCE)
	rm -f $(DECODER_KEYS)/final.*
	rm -f $(DECODER_RESULTS)/6_*
	$(DECODER_LATE_FLOW) do-finish || test "$(call routing_pending,decoder)" = 1
	test -f $(DECODER_RESULTS)/6_final.odb -a -f $(DECODER_RESULTS)/6_final.def -a -f $(DECODER_RESULTS)/6_final.v
	$(DECODER_LATE_FLOW) do-gds
	cp $(DECODER_RESULTS)/6_final.def $(DECODER_OUT)/layout/final.def
	cd $(DECODER_OUT)/layout && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(SLICE_VIEWS)/qldpc_slice.lef $(PLL_LEF)" DEF=final.def \
	  IMAGE=routed_full.png WIDTH=2400 \
	  $(OPENROAD_GUI_EXE) -exit $(FLOW_DIR)/scripts/picture.tcl
	$(MAGICK) $(DECODER_OUT)/layout/routed_full.png -resize x800 $(DECODER_OUT)/layout/routed.png
	cp $(DECODER_RESULTS)/6_final.gds $(DECODER_OUT)/layout/final.gds
	sha256sum $(DECODER_FINAL_INPUTS) > $@

place-decoder: require-tools $(DECODER_PLACED)

cts-decoder: require-tools $(DECODER_CTS_DONE)

route-decoder: require-tools $(DECODER_ROUTED)

final-decoder: require-tools $(DECODER_FINISHED)

# Key files for layouts made before the keys were kept, or copied from
# another build folder: each stage whose result is there gets the key of the
# inputs as they are now, up to the first stage that has none. Nothing is
# run, so check first that the layouts were made from these inputs.
keys-slice:
	rm -rf $(SLICE_KEYS)
	mkdir -p $(SLICE_KEYS)
	for stage in $(SLICE_RESULTS)/3_place.odb:$(SLICE_PLACED) $(SLICE_RESULTS)/4_cts.odb:$(SLICE_CTS_DONE) \
	  $(SLICE_RESULTS)/5_1_grt.odb:$(SLICE_GRT_DONE) $(SLICE_RESULTS)/5_route.odb:$(SLICE_ROUTED) \
	  $(SLICE_OUT)/layout/final.gds:$(SLICE_FINISHED); do \
	  test -f $${stage%%:*} || break; \
	  touch $${stage#*:}; \
	done
	ls $(SLICE_KEYS)

keys-decoder:
	rm -rf $(DECODER_KEYS)
	mkdir -p $(DECODER_KEYS)
	for stage in $(DECODER_RESULTS)/3_place.odb:$(DECODER_PLACED) $(DECODER_RESULTS)/4_cts.odb:$(DECODER_CTS_DONE) \
	  $(DECODER_RESULTS)/5_1_grt.odb:$(DECODER_GRT_DONE) $(DECODER_RESULTS)/5_route.odb:$(DECODER_ROUTED) \
	  $(DECODER_OUT)/layout/final.gds:$(DECODER_FINISHED); do \
	  test -f $${stage%%:*} || break; \
	  touch $${stage#*:}; \
	done
	ls $(DECODER_KEYS)

# Views of the finished levels

# GDS, abstract, timing models and parasitics at each corner, final netlist
# and the constraints of each mode, for both levels in VIEWS_DIR. Each corner
# is written in a session of its own, from the SDC without its driving
# cells, as the slice's views are. The slice's abstract and timing models are
# copied from those that the top was laid out on.
VIEWS_DIR ?= $(BUILD_DIR)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift capture
VIEW_CORNER_slow = SS
VIEW_CORNER_typical = TT
VIEW_CORNER_fast = FF
SLICE_VIEW_FILES = $(addprefix $(VIEWS_DIR)/qldpc_slice,.gds .lef .v $(VIEW_CORNERS:%=_%.lib) \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))
DECODER_VIEW_FILES = $(addprefix $(VIEWS_DIR)/qldpc_decoder,.gds .lef .v $(VIEW_CORNERS:%=_%.lib) \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))
VIEW_SESSION = cd $(VIEWS_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) OMP_NUM_THREADS=$(PNR_THREADS)

views: views-slice views-decoder

views-slice: require-tools $(SLICE_VIEW_FILES)

views-decoder: require-tools $(DECODER_VIEW_FILES)

# The finished layouts are read, never made, here.
$(SLICE_OUT)/layout/final.gds $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.v \
$(DECODER_OUT)/layout/final.gds $(DECODER_RESULTS)/6_final.odb $(DECODER_RESULTS)/6_final.v:
	@echo "no finished layout ($@): run make final-slice and make final-decoder"; exit 1

$(VIEWS_DIR)/view_slice.sdc: $(SLICE_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(VIEWS_DIR)/view_decoder.sdc: $(DECODER_SDC)
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# Slice
$(VIEWS_DIR)/qldpc_slice.gds: $(SLICE_OUT)/layout/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/qldpc_slice.v: $(SLICE_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/qldpc_slice.lef: $(SLICE_VIEWS)/qldpc_slice.lef $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/qldpc_slice_%.lib: $(SLICE_VIEWS)/qldpc_slice_%.lib $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/qldpc_slice_%.spef: $(SLICE_RESULTS)/6_final.odb $(VIEWS_DIR)/view_slice.sdc \
  $(FLOW_DIR)/scripts/write_final_views.tcl
	$(VIEW_SESSION) RESULTS=$(SLICE_RESULTS) CORNER=$(VIEW_CORNER_$*) \
	  MACRO_LIBS="$(SLICE_MACRO_LIBS)" VIEW_SDC=$(VIEWS_DIR)/view_slice.sdc SDC_NO_DRIVERS=1 \
	  DESIGN=qldpc_slice SPEF=$@ \
	  $(PNR_EXE) -exit $(FLOW_DIR)/scripts/write_final_views.tcl > $(@:.spef=.log) 2>&1 || \
	  { tail -n 20 $(@:.spef=.log); rm -f $@; exit 1; }

$(VIEWS_DIR)/qldpc_slice_%.sdc: $(SLICE_RESULTS)/6_final.odb $(VIEWS_DIR)/qldpc_slice_slow.spef $(SLICE_SDC) \
  $(FLOW_DIR)/scripts/write_mode_sdc.tcl
	$(VIEW_SESSION) RESULTS=$(SLICE_RESULTS) MACRO_LIBS="$(SLICE_MACRO_LIBS)" \
	  SPEF=$(VIEWS_DIR)/qldpc_slice_slow.spef SDC=$(SLICE_SDC) SIGNOFF_MODE=$* MODE_SDC=$@ \
	  $(PNR_EXE) -exit $(FLOW_DIR)/scripts/write_mode_sdc.tcl > $(@:.sdc=_sdc.log) 2>&1 || \
	  { tail -n 20 $(@:.sdc=_sdc.log); rm -f $@; exit 1; }

# Decoder
# The GDS is taken only with the slice merged whole into it, six times.
$(VIEWS_DIR)/qldpc_decoder.gds: $(DECODER_OUT)/layout/final.gds $(SLICE_GDS) $(FLOW_DIR)/scripts/check_gds_merge.py
	mkdir -p $(@D)
	$(PYTHON) $(FLOW_DIR)/scripts/check_gds_merge.py $(SLICE_GDS) $< --cell qldpc_slice --instances 6
	cp $< $@

$(VIEWS_DIR)/qldpc_decoder.v: $(DECODER_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# The abstract comes with the slow corner's session.
$(VIEWS_DIR)/qldpc_decoder.lef: $(VIEWS_DIR)/qldpc_decoder_slow.lib

$(VIEWS_DIR)/qldpc_decoder_%.lib $(VIEWS_DIR)/qldpc_decoder_%.spef: $(DECODER_RESULTS)/6_final.odb \
  $(VIEWS_DIR)/view_decoder.sdc $(SLICE_VIEWS)/qldpc_slice_%.lib $(ROOT)/views/core_pll_%.lib \
  $(FLOW_DIR)/scripts/write_final_views.tcl
	$(VIEW_SESSION) RESULTS=$(DECODER_RESULTS) CORNER=$(VIEW_CORNER_$*) \
	  MACRO_LIBS="$(SLICE_VIEWS)/qldpc_slice_$*.lib $(ROOT)/views/core_pll_$*.lib" \
	  VIEW_SDC=$(VIEWS_DIR)/view_decoder.sdc SDC_NO_DRIVERS=1 DESIGN=qldpc_decoder \
	  SPEF=$(VIEWS_DIR)/qldpc_decoder_$*.spef LIBERTY=$(VIEWS_DIR)/qldpc_decoder_$*.lib \
	  $(if $(filter slow,$*),ABSTRACT=$(VIEWS_DIR)/qldpc_decoder.lef) \
	  $(PNR_EXE) -exit $(FLOW_DIR)/scripts/write_final_views.tcl > $(VIEWS_DIR)/qldpc_decoder_$*.log 2>&1 || \
	  { tail -n 20 $(VIEWS_DIR)/qldpc_decoder_$*.log; rm -f $(VIEWS_DIR)/qldpc_decoder_$*.{lib,spef}; exit 1; }

# Without SIGNOFF_ROLE the func mode holds the slow corner's PLL latency.
$(VIEWS_DIR)/qldpc_decoder_%.sdc: $(DECODER_RESULTS)/6_final.odb $(VIEWS_DIR)/qldpc_decoder_slow.spef $(DECODER_SDC) \
  $(FLOW_DIR)/scripts/write_mode_sdc.tcl
	$(VIEW_SESSION) RESULTS=$(DECODER_RESULTS) \
	  MACRO_LIBS="$(SLICE_VIEWS)/qldpc_slice_slow.lib $(PLL_LIB)" \
	  SPEF=$(VIEWS_DIR)/qldpc_decoder_slow.spef SDC=$(DECODER_SDC) SIGNOFF_MODE=$* MODE_SDC=$@ \
	  $(PNR_EXE) -exit $(FLOW_DIR)/scripts/write_mode_sdc.tcl > $(@:.sdc=_sdc.log) 2>&1 || \
	  { tail -n 20 $(@:.sdc=_sdc.log); rm -f $@; exit 1; }
