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

.PHONY: place-slice cts-slice route-slice final-slice place-decoder cts-decoder route-decoder final-decoder floorplan-slice floorplan-decoder check-floorplan-test require-tools

require-tools:
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set (tools/tools.mk)"; exit 1; }
	@test -n "$(OPENROAD_GUI_EXE)" || { echo "OPENROAD_GUI_EXE is not set (tools/tools.mk)"; exit 1; }
	@test -d "$(FLOW_HOME)" || { echo "FLOW_HOME does not name the flow scripts"; exit 1; }

# Slice

SLICE_OUT = $(BUILD_DIR)/slice
SLICE_WORK = $(SLICE_OUT)/layout/work
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/slice/base
SLICE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/slice/config.mk WORK_HOME=$(SLICE_WORK) \
  FLOW_DIR=$(FLOW_DIR) FLOORPLAN_DIR=$(SLICE_OUT)/floorplan \
  SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SDC=$(SLICE_SDC) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS="$(DONT_USE)"

floorplan-slice:
	$(PYTHON) $(FLOW_DIR)/floorplan.py slice --netlist $(SLICE_NETLIST) \
	  --platform $(PLATFORM_DIR) --out $(SLICE_OUT)/floorplan

SLICE_MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_128x64 fakeram7_256x32

SLICE_MACRO_LIBS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
SLICE_MACRO_LEFS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

place-slice: require-tools floorplan-slice
	mkdir -p $(SLICE_RESULTS) $(SLICE_OUT)/views
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	rm -f $(SLICE_RESULTS)/1_synth.*
	$(SLICE_FLOW) -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc place
	cd $(SLICE_OUT)/layout && RESULTS=$(SLICE_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LIBS="$(SLICE_MACRO_LIBS)" MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	  OMP_NUM_THREADS=$(PNR_THREADS) \
	  $(PNR_EXE) -exit $(FLOW_DIR)/scripts/report_place.tcl 2>&1 | tee report_place.log
	grep -v set_driving_cell $(SLICE_SDC) > $(SLICE_OUT)/views/view.sdc
	for view in slow:SS typical:TT fast:FF; do \
	  cd $(SLICE_OUT)/layout && RESULTS=$(SLICE_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LIBS="$(SLICE_MACRO_LIBS)" VIEW_SDC=$(SLICE_OUT)/views/view.sdc \
	    VIEWS=$(SLICE_OUT)/views DESIGN=qldpc_slice VIEW=$${view%:*} CORNER=$${view#*:} STAGE=place \
	    $(PNR_EXE) -exit $(FLOW_DIR)/scripts/write_views.tcl 2>&1 | tee write_views_$${view%:*}.log; \
	done
	cd $(SLICE_OUT)/layout && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(SLICE_MACRO_LEFS)" DEF=placed.def IMAGE=placed_full.png WIDTH=1600 \
	  $(OPENROAD_GUI_EXE) -exit $(FLOW_DIR)/scripts/picture.tcl
	$(MAGICK) $(SLICE_OUT)/layout/placed_full.png -resize x800 $(SLICE_OUT)/layout/placed.png
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py slice $(SLICE_OUT)/layout/placed.def \
	  --settings $(SLICE_OUT)/floorplan/settings.json --config $(FLOW_DIR)/slice/config.mk \
	  --platform $(PLATFORM_DIR)

# Slice clock tree and routing

# Each stage starts from the saved database of the one before, and placement
# is run again only if the netlist or the SDC is newer than its result.
# Negative slack after routing stops a level unless the pending list holds
# a row for that level's slack.
slack_pending = $(shell grep -qs '^$(1):slack[[:space:]]' $(ROOT)/signoff/pending && echo 1)
routing_pending = $(shell grep -qs '^$(1):routing[[:space:]]' $(ROOT)/signoff/pending && echo 1)

SLICE_LATE_FLOW = $(SLICE_FLOW) BOTH_CORNERS=1
SLICE_REPORT = cd $(SLICE_OUT)/layout && RESULTS=$(SLICE_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SLACK_PENDING=$(call slack_pending,slice) \
  REPORTS=$(SLICE_WORK)/reports/asap7/slice/base \
  MACRO_LIBS="$(SLICE_MACRO_LIBS)" COLUMN_USAGE=1 OMP_NUM_THREADS=$(PNR_THREADS)

$(SLICE_RESULTS)/3_place.odb: $(SLICE_NETLIST) $(SLICE_SDC)
	$(MAKE) place-slice

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb
	$(SLICE_LATE_FLOW) do-cts
	$(SLICE_REPORT) STAGE=cts $(PNR_EXE) -exit $(FLOW_DIR)/scripts/route_report.tcl 2>&1 | tee cts_report.log

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb
	$(SLICE_LATE_FLOW) do-5_1_grt
	$(SLICE_REPORT) STAGE=grt $(PNR_EXE) -exit $(FLOW_DIR)/scripts/route_report.tcl 2>&1 | tee grt_report.log

$(SLICE_OUT)/layout/final.def: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_LATE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(SLICE_REPORT) STAGE=route $(PNR_EXE) -exit $(FLOW_DIR)/scripts/route_report.tcl 2>&1 | tee route_report.log
	cd $(SLICE_OUT)/layout && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(SLICE_MACRO_LEFS)" DEF=final.def IMAGE=routed_full.png WIDTH=1600 \
	  $(OPENROAD_GUI_EXE) -exit $(FLOW_DIR)/scripts/picture.tcl
	$(MAGICK) $(SLICE_OUT)/layout/routed_full.png -resize x800 $(SLICE_OUT)/layout/routed.png

# Finishing: the flow's final report and GDS merge, then the views that the
# top reads, written again from the routed slice one corner a session.
$(SLICE_OUT)/layout/final.gds: $(SLICE_OUT)/layout/final.def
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
	cp $(SLICE_RESULTS)/6_final.gds $@

cts-slice: require-tools $(SLICE_RESULTS)/4_cts.odb

route-slice: require-tools $(SLICE_OUT)/layout/final.def

final-slice: require-tools $(SLICE_OUT)/layout/final.gds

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

floorplan-decoder:
	$(PYTHON) $(FLOW_DIR)/floorplan.py decoder --netlist $(DECODER_NETLIST) \
	  --platform $(PLATFORM_DIR) --slice-settings $(SLICE_OUT)/floorplan/settings.json \
	  --pll-lef $(PLL_LEF) --out $(DECODER_OUT)/floorplan

place-decoder: require-tools floorplan-decoder
	test -f $(SLICE_VIEWS)/qldpc_slice.lef -a -f $(SLICE_VIEWS)/qldpc_slice_slow.lib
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

# check_floorplan.py must fail on patched inputs
check-floorplan-test:
	$(PYTHON) $(FLOW_DIR)/tests/test_check_floorplan.py

# Decoder clock tree, routing and finishing, as for the slice

DECODER_LATE_FLOW = $(DECODER_FLOW) BOTH_CORNERS=1 ROUTING_PENDING=$(call routing_pending,decoder)
DECODER_REPORT = cd $(DECODER_OUT)/layout && RESULTS=$(DECODER_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
  SLACK_PENDING=$(call slack_pending,decoder) ROUTING_PENDING=$(call routing_pending,decoder) \
  REPORTS=$(DECODER_WORK)/reports/asap7/decoder/base \
  MACRO_LIBS="$(SLICE_VIEWS)/qldpc_slice_slow.lib $(PLL_LIB)" \
  MACRO_LIBS_FAST="$(SLICE_VIEWS)/qldpc_slice_fast.lib $(PLL_FAST_LIB)" OMP_NUM_THREADS=$(PNR_THREADS)

$(DECODER_RESULTS)/3_place.odb: $(DECODER_NETLIST) $(DECODER_SDC) $(SLICE_VIEWS)/qldpc_slice.lef
	$(MAKE) place-decoder

$(DECODER_RESULTS)/4_cts.odb: $(DECODER_RESULTS)/3_place.odb
	$(DECODER_LATE_FLOW) do-cts
	$(DECODER_REPORT) STAGE=cts $(PNR_EXE) -exit $(FLOW_DIR)/scripts/route_report.tcl 2>&1 | tee cts_report.log

$(DECODER_RESULTS)/5_1_grt.odb: $(DECODER_RESULTS)/4_cts.odb
	$(DECODER_LATE_FLOW) do-5_1_grt
	$(DECODER_REPORT) STAGE=grt $(PNR_EXE) -exit $(FLOW_DIR)/scripts/route_report.tcl 2>&1 | tee grt_report.log

# The timing ECO works on the routed database before the fill, and the
# database as routed is kept beside it. Its passes repair the func mode, then
# the hold of the shift mode, whose stream inputs count from another mean
# clock arrival, then the func mode again.
# Hold keeps the tree step's 10 ps of margin. Setup keeps 40 ps: sign-off
# read decoder-32's worst path 4 ps slower than the repair's extraction, and
# flat timing measures the port budgets from the mean clock arrival over the
# slices' registers too, which lies about 35 ps earlier than the top's own
# (synd_ready at -24.7 ps flat and +11.6 ps at the top, decoder-33).
ECO_SETUP_MARGIN ?= 40
ECO_HOLD_MARGIN ?= 10
DECODER_ECO = cd $(DECODER_OUT)/layout && RESULTS=$(DECODER_RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_DIR=$(FLOW_DIR) ECO_SDC=$(DECODER_SDC) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  MACRO_LIBS="$(SLICE_VIEWS)/qldpc_slice_slow.lib $(PLL_LIB)" \
  MACRO_LIBS_FAST="$(SLICE_VIEWS)/qldpc_slice_fast.lib $(PLL_FAST_LIB)" \
  DONT_USE_CELLS="$(DONT_USE)" OMP_NUM_THREADS=$(PNR_THREADS)

$(DECODER_OUT)/layout/final.def: $(DECODER_RESULTS)/5_1_grt.odb
	$(DECODER_LATE_FLOW) do-5_2_route
	cp $(DECODER_RESULTS)/5_2_route.odb $(DECODER_RESULTS)/5_2_route_before_eco.odb
	$(DECODER_ECO) $(PNR_EXE) -exit $(ROUTE_ECO_TCL_decoder) 2>&1 | tee route_eco_func.log
	$(DECODER_ECO) ECO_MODE=shift $(PNR_EXE) -exit $(ROUTE_ECO_TCL_decoder) 2>&1 | tee route_eco_shift.log
	$(DECODER_ECO) $(PNR_EXE) -exit $(ROUTE_ECO_TCL_decoder) 2>&1 | tee route_eco_func2.log
	$(DECODER_LATE_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	$(DECODER_REPORT) STAGE=route $(PNR_EXE) -exit $(FLOW_DIR)/scripts/route_report.tcl 2>&1 | tee route_report.log

# With an unfinished route the final report's extraction stops on the
# route's faults after the final database is written; while the routing is
# pending the flow goes on from that database.
$(DECODER_OUT)/layout/final.gds: $(DECODER_OUT)/layout/final.def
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
	cp $(DECODER_RESULTS)/6_final.gds $@

cts-decoder: require-tools $(DECODER_RESULTS)/4_cts.odb

route-decoder: require-tools $(DECODER_OUT)/layout/final.def

final-decoder: require-tools $(DECODER_OUT)/layout/final.gds
