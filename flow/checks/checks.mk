# Own checks on the placed slice and decoder

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/../..)
ifndef PNR_EXE
-include $(CHECKS_ROOT)/tools/tools.mk
endif

BUILD_DIR ?= $(CHECKS_ROOT)/build
PYTHON ?= python3
VERILATOR ?= verilator
CHECK_THREADS ?= 4
CHECK_SEED ?= 1
SLVT_LIMIT ?= 35
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The checks read the placed levels, or with CHECK_STAGE=final the finished
# ones.
CHECK_STAGE ?= placed
ifeq ($(CHECK_STAGE),final)
CHECK_SLICE_ODB = $(BUILD_DIR)/slice/layout/work/results/asap7/slice/base/6_final.odb
CHECK_DECODER_ODB = $(BUILD_DIR)/decoder/layout/work/results/asap7/decoder/base/6_final.odb
CHECK_SLICE_DEF = $(BUILD_DIR)/slice/layout/final.def
CHECK_DECODER_DEF = $(BUILD_DIR)/decoder/layout/final.def
else ifeq ($(CHECK_STAGE),placed)
CHECK_SLICE_ODB = $(BUILD_DIR)/slice/layout/work/results/asap7/slice/base/3_place.odb
CHECK_DECODER_ODB = $(BUILD_DIR)/decoder/layout/work/results/asap7/decoder/base/3_place.odb
CHECK_SLICE_DEF = $(BUILD_DIR)/slice/layout/placed.def
CHECK_DECODER_DEF = $(BUILD_DIR)/decoder/layout/placed.def
else
$(error CHECK_STAGE is placed or final, not $(CHECK_STAGE))
endif
CHECK_SLICE_NETLIST = $(BUILD_DIR)/slice/checks/$(CHECK_STAGE).v
CHECK_DECODER_NETLIST = $(BUILD_DIR)/decoder/checks/$(CHECK_STAGE).v
MEMORY_MODELS = $(sort $(wildcard $(CHECKS_ROOT)/tb/models/fake*.sv))
PLL_MODELS = $(CHECKS_ROOT)/tb/models/core_pll_model_pkg.sv $(CHECKS_ROOT)/tb/models/core_pll.sv

SCAN_SHIFT = $(PYTHON) $(CHECKS_DIR)/scan_shift.py --models $(CELL_MODELS) \
  --verilator $(VERILATOR) --threads $(CHECK_THREADS) --seed $(CHECK_SEED)

# $(call placed_netlist,odb,netlist)
define placed_netlist
test -f $(1) || { echo "no database $(1): run the layout of that level first"; exit 1; }
test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set (tools/tools.mk)"; exit 1; }
mkdir -p $(dir $(2))
ODB=$(1) NETLIST=$(2) $(PNR_EXE) -exit $(CHECKS_DIR)/write_netlist.tcl > $(dir $(2))write_netlist.log 2>&1
endef

.PHONY: scan-shift-slice scan-shift-decoder slvt-share scan-shift-fault slvt-share-fault

# Each scan run leaves report.txt in its work folder.
scan-shift-slice:
	$(call placed_netlist,$(CHECK_SLICE_ODB),$(CHECK_SLICE_NETLIST))
	$(SCAN_SHIFT) $(CHECK_SLICE_NETLIST) --clock clk --macro-models $(MEMORY_MODELS) \
	  --work $(BUILD_DIR)/slice/checks/scan

# The slices enter as models of the chains traced in their placed netlist.
scan-shift-decoder:
	$(call placed_netlist,$(CHECK_SLICE_ODB),$(CHECK_SLICE_NETLIST))
	$(call placed_netlist,$(CHECK_DECODER_ODB),$(CHECK_DECODER_NETLIST))
	$(SCAN_SHIFT) $(CHECK_DECODER_NETLIST) --slice-netlist $(CHECK_SLICE_NETLIST) \
	  --clock test_clk --clock axi_aclk --macro-models $(PLL_MODELS) \
	  --work $(BUILD_DIR)/decoder/checks/scan

slvt-share:
	$(PYTHON) $(CHECKS_DIR)/slvt_share.py $(CHECK_SLICE_DEF) $(CHECK_DECODER_DEF) --limit $(SLVT_LIMIT)

# Both checks must fail on a bad input. scan-shift-fault simulates a copy of
# the slice netlist with the scan inputs of two flops on different chains
# exchanged (SCAN_FAULT=cut ties one scan input low instead), and
# slvt-share-fault holds the placed DEFs to a 5% limit. Each target passes
# only if its check fails.
SCAN_FAULT ?= swap

scan-shift-fault:
	$(call placed_netlist,$(CHECK_SLICE_ODB),$(CHECK_SLICE_NETLIST))
	if $(SCAN_SHIFT) $(CHECK_SLICE_NETLIST) --clock clk --macro-models $(MEMORY_MODELS) \
	  --fault $(SCAN_FAULT) --work $(BUILD_DIR)/slice/checks/scan_$(SCAN_FAULT); then \
	  echo "scan shift passed a faulty netlist"; exit 1; \
	fi
	grep -q '^chain .*FAIL' $(BUILD_DIR)/slice/checks/scan_$(SCAN_FAULT)/report.txt

slvt-share-fault:
	if $(PYTHON) $(CHECKS_DIR)/slvt_share.py $(CHECK_SLICE_DEF) $(CHECK_DECODER_DEF) --limit 5; then \
	  echo "SLVT share passed at a 5% limit"; exit 1; \
	fi

# Total IR drop
# Each level runs in a session of its own: the slice first, fed at its M6
# pins, then the top, fed at its M9 pins with every slice drawing the
# slice's total. total_ir.py adds the slice's worst drop to the top's drop
# at each slice's pins. The top's placed database can stand in for the
# finished one (TOTAL_IR_DECODER_ODB=.../3_place.odb).
TOTAL_IR_DIR ?= $(BUILD_DIR)/decoder/checks/ir
TOTAL_IR_SLICE_ODB ?= $(BUILD_DIR)/slice/layout/work/results/asap7/slice/base/6_final.odb
TOTAL_IR_DECODER_ODB ?= $(BUILD_DIR)/decoder/layout/work/results/asap7/decoder/base/6_final.odb
TOTAL_IR_SLICE_SDC ?= $(CHECKS_ROOT)/constraints/slice.sdc
TOTAL_IR_DECODER_SDC ?= $(CHECKS_ROOT)/constraints/decoder.sdc
TOTAL_IR_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TOTAL_IR_MEMORY_LIBS ?= $(foreach memory,fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 \
  fakeram7_128x64 fakeram7_256x32,$(TOTAL_IR_PLATFORM)/lib/NLDM/$(memory).lib)
TOTAL_IR_DECODER_LIBS ?= $(BUILD_DIR)/slice/views/qldpc_slice_slow.lib $(CHECKS_ROOT)/views/core_pll_slow.lib
TOTAL_IR_CORNER ?= SS
# Each level's cells draw their power on the bench's workload, as sign-off's
# power check of that level wrote it.
TOTAL_IR_SLICE_POWER ?= $(BUILD_DIR)/signoff/slice/power/instances.tsv
TOTAL_IR_DECODER_POWER ?= $(BUILD_DIR)/signoff/decoder/power/instances.tsv
TOTAL_IR_MEMORY_MW ?= fakeram7_64x256=1.8 fake*=1.0
TOTAL_IR_PLL_MW ?= core_pll=3.0
TOTAL_IR_PCT ?= 3
TOTAL_IR_SLICE_PCT ?= 1
TOTAL_IR_DECODER_PCT ?= 2
TOTAL_IR_FAULT_PCT ?= 0.1
TOTAL_IR_THREADS ?= $(CHECK_THREADS)

TOTAL_IR = $(PYTHON) $(CHECKS_DIR)/total_ir.py --slice $(TOTAL_IR_DIR)/slice \
  --decoder $(TOTAL_IR_DIR)/decoder --slice-limit $(TOTAL_IR_SLICE_PCT) \
  --top-limit $(TOTAL_IR_DECODER_PCT)

# $(call total_ir_level,level,odb,sdc,macro libs,macro powers,block result,instance power)
define total_ir_level
mkdir -p $(TOTAL_IR_DIR)/$(1)
PLATFORM_DIR=$(TOTAL_IR_PLATFORM) CORNER=$(TOTAL_IR_CORNER) LEVEL=$(1) OUT=$(TOTAL_IR_DIR)/$(1) \
  THREADS=$(TOTAL_IR_THREADS) ODB=$(2) SDC=$(3) MACRO_LIBS="$(4)" MACRO_MW="$(5)" BLOCK_RESULT=$(6) \
  INSTANCE_POWER=$(7) \
  $(PNR_EXE) -exit $(CHECKS_DIR)/total_ir.tcl > $(TOTAL_IR_DIR)/$(1)/run.log 2>&1 || \
  { tail -n 20 $(TOTAL_IR_DIR)/$(1)/run.log; echo "total IR: the $(1) run failed"; exit 1; }
endef

.PHONY: total-ir total-ir-fault

total-ir:
	test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set (tools/tools.mk)"; exit 1; }
	test -f $(TOTAL_IR_SLICE_ODB) || { echo "no slice database $(TOTAL_IR_SLICE_ODB)"; exit 1; }
	test -f $(TOTAL_IR_DECODER_ODB) || { echo "no top database $(TOTAL_IR_DECODER_ODB)"; exit 1; }
	test -f $(TOTAL_IR_SLICE_POWER) || { echo "no workload power of the slice $(TOTAL_IR_SLICE_POWER): run its sign-off"; exit 1; }
	test -f $(TOTAL_IR_DECODER_POWER) || { echo "no workload power of the top $(TOTAL_IR_DECODER_POWER): run its sign-off"; exit 1; }
	rm -rf $(TOTAL_IR_DIR)/slice $(TOTAL_IR_DIR)/decoder $(TOTAL_IR_DIR)/report.txt
	$(call total_ir_level,slice,$(TOTAL_IR_SLICE_ODB),$(TOTAL_IR_SLICE_SDC),$(TOTAL_IR_MEMORY_LIBS),$(TOTAL_IR_MEMORY_MW),,$(TOTAL_IR_SLICE_POWER))
	$(call total_ir_level,decoder,$(TOTAL_IR_DECODER_ODB),$(TOTAL_IR_DECODER_SDC),$(TOTAL_IR_DECODER_LIBS),$(TOTAL_IR_PLL_MW),$(TOTAL_IR_DIR)/slice/result.tsv,$(TOTAL_IR_DECODER_POWER))
	status=0; $(TOTAL_IR) --limit $(TOTAL_IR_PCT) > $(TOTAL_IR_DIR)/report.txt || status=$$?; \
	cat $(TOTAL_IR_DIR)/report.txt; exit $$status

# On the results of total-ir: a total limit of TOTAL_IR_FAULT_PCT must fail
# the check as judged (exit 1), and a copy of the top's folder without its
# result file must stop it as unread (exit 2).
TOTAL_IR_FAULT_DIR = $(abspath $(TOTAL_IR_DIR))/fault_decoder

total-ir-fault:
	status=0; $(TOTAL_IR) --limit $(TOTAL_IR_FAULT_PCT) > $(TOTAL_IR_DIR)/fault_limit.txt || status=$$?; \
	cat $(TOTAL_IR_DIR)/fault_limit.txt; \
	test $$status -eq 1 || { echo "total IR exited $$status at a $(TOTAL_IR_FAULT_PCT)% limit, not 1"; exit 1; }
	grep -q '^total .*: FAIL$$' $(TOTAL_IR_DIR)/fault_limit.txt
	rm -rf $(TOTAL_IR_FAULT_DIR)
	cp -rs $(abspath $(TOTAL_IR_DIR))/decoder $(TOTAL_IR_FAULT_DIR)
	rm $(TOTAL_IR_FAULT_DIR)/result.tsv
	status=0; $(PYTHON) $(CHECKS_DIR)/total_ir.py --slice $(TOTAL_IR_DIR)/slice \
	  --decoder $(TOTAL_IR_FAULT_DIR) > $(TOTAL_IR_DIR)/fault_missing.txt || status=$$?; \
	cat $(TOTAL_IR_DIR)/fault_missing.txt; \
	test $$status -eq 2 || { echo "total IR exited $$status without the top's result, not 2"; exit 1; }

# Flat timing

# The decoder is timed with its six slices as hierarchical instances, one
# session a mode and corner, into FLAT_DIR. FLAT_SCOPE=slice times the routed
# slice alone from its clock port, into FLAT_DIR/slice.
FLAT_SCOPE ?= decoder
FLAT_MODES ?= func shift capture
FLAT_CORNERS ?= slow fast
FLAT_THREADS ?= $(CHECK_THREADS)
FLAT_INSERTION_LIMIT ?= 640
FLAT_SKEW_LIMIT ?= 120
FLAT_INTERFACES ?= lmin gmin ld ctl sts hd scan
FLAT_DIR ?= $(BUILD_DIR)/decoder/checks/flat
FLAT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLAT_SLICE_RESULTS ?= $(BUILD_DIR)/slice/layout/work/results/asap7/slice/base
FLAT_DECODER_RESULTS ?= $(BUILD_DIR)/decoder/layout/work/results/asap7/decoder/base
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_RESULTS)/6_final.spef
FLAT_DECODER_NETLIST ?= $(FLAT_DECODER_RESULTS)/6_final.v
FLAT_DECODER_SPEF ?= $(FLAT_DECODER_RESULTS)/6_final.spef
FLAT_SLICE_SDC ?= $(CHECKS_ROOT)/constraints/slice.sdc
FLAT_DECODER_SDC ?= $(CHECKS_ROOT)/constraints/decoder.sdc
FLAT_PLL_SLOW_LIB ?= $(CHECKS_ROOT)/views/core_pll_slow.lib
FLAT_PLL_FAST_LIB ?= $(CHECKS_ROOT)/views/core_pll_fast.lib
FLAT_MEMORIES = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256 fakeram7_128x64 fakeram7_256x32
FLAT_MEMORY_LIBS ?= $(foreach memory,$(FLAT_MEMORIES),$(FLAT_PLATFORM)/lib/NLDM/$(memory).lib)
FLAT_SLICES ?= u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5

ifeq ($(FLAT_SCOPE),slice)
FLAT_WORK = $(FLAT_DIR)/slice
FLAT_STREAM_CLOCKS =
FLAT_BUDGETS =
FLAT_DESIGN = FLAT_TOP=qldpc_slice FLAT_TOP_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_SLICE_SPEF) FLAT_SDC=$(FLAT_SLICE_SDC) \
  FLAT_BLOCK= FLAT_BLOCK_NETLIST= FLAT_BLOCK_SPEF= FLAT_BLOCK_INSTANCES= \
  FLAT_SOURCE_CELL= FLAT_SOURCE_PORT=clk FLAT_TEST_SOURCE_PORT=clk
else ifeq ($(FLAT_SCOPE),decoder)
FLAT_WORK = $(FLAT_DIR)
FLAT_STREAM_CLOCKS = synd_clk corr_clk
FLAT_BUDGETS = --slice-sdc $(FLAT_SLICE_SDC)
FLAT_DESIGN = FLAT_TOP=qldpc_decoder FLAT_TOP_NETLIST=$(FLAT_DECODER_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_DECODER_SPEF) FLAT_SDC=$(FLAT_DECODER_SDC) \
  FLAT_BLOCK=qldpc_slice FLAT_BLOCK_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_BLOCK_SPEF=$(FLAT_SLICE_SPEF) FLAT_BLOCK_INSTANCES="$(FLAT_SLICES)" \
  FLAT_SOURCE_CELL=core_pll FLAT_SOURCE_PORT= FLAT_TEST_SOURCE_PORT=test_clk
else
$(error FLAT_SCOPE is decoder or slice, not $(FLAT_SCOPE))
endif

.PHONY: flat-timing flat-timing-fault

# Every session runs, each with its log in its mode and corner folder, and
# the judge then reads what they left. A session that stopped leaves no
# figures, which fails the check. In the decoder the judge reads the slice's
# budgets from its SDC and holds each interface's figure to them.
flat-timing:
	test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set (tools/tools.mk)"; exit 1; }
	rm -rf $(addprefix $(FLAT_WORK)/,$(FLAT_MODES) summary.txt)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    mkdir -p $(FLAT_WORK)/$$mode/$$corner; \
	    echo "flat timing: $$mode $$corner session, log in $(FLAT_WORK)/$$mode/$$corner/session.log"; \
	    if ! (cd $(FLAT_WORK)/$$mode/$$corner && FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      PLATFORM_DIR=$(FLAT_PLATFORM) FLAT_THREADS=$(FLAT_THREADS) FLAT_MEMORY_LIBS="$(FLAT_MEMORY_LIBS)" \
	      FLAT_PLL_LIBS="slow $(FLAT_PLL_SLOW_LIB) fast $(FLAT_PLL_FAST_LIB)" $(FLAT_DESIGN) \
	      FLAT_STREAM_CLOCKS="$(FLAT_STREAM_CLOCKS)" FLAT_INTERFACES="$(FLAT_INTERFACES)" \
	      $(PNR_EXE) -exit $(CHECKS_DIR)/flat_timing.tcl > session.log 2>&1); then \
	      tail -n 3 $(FLAT_WORK)/$$mode/$$corner/session.log; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	$(PYTHON) $(CHECKS_DIR)/flat_timing.py $(FLAT_WORK) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --insertion-limit $(FLAT_INSERTION_LIMIT) --skew-limit $(FLAT_SKEW_LIMIT) \
	  --stream-clocks $(FLAT_STREAM_CLOCKS) --interfaces $(FLAT_INTERFACES) $(FLAT_BUDGETS) \
	  && test $$status = 0

# The check must fail on a bad input, in func mode at the slow corner: a
# copy of the slice SPEF without its first net (FLAT_FAULT=spef), a skew
# limit of 5 ps (FLAT_FAULT=limit), or a copy of the top's SDC that gives the
# syndrome stream 700 ps instead of 370 (FLAT_FAULT=stream). The target
# passes only if the check fails, and on the figure that the fault touches.
FLAT_FAULT ?= spef
FLAT_FAULT_DIR = $(FLAT_DIR)/fault_$(FLAT_FAULT)
FLAT_FAULT_SPEF = $(FLAT_FAULT_DIR)/slice_cut.spef
FLAT_FAULT_SDC = $(FLAT_FAULT_DIR)/decoder_stream.sdc
FLAT_FAULT_WORK = $(if $(filter slice,$(FLAT_SCOPE)),$(FLAT_FAULT_DIR)/slice,$(FLAT_FAULT_DIR))

ifeq ($(FLAT_FAULT),spef)
FLAT_FAULT_SETTINGS = FLAT_SLICE_SPEF=$(FLAT_FAULT_SPEF)
FLAT_FAULT_FIGURE = unannotated drivers
else ifeq ($(FLAT_FAULT),limit)
FLAT_FAULT_SETTINGS = FLAT_SKEW_LIMIT=5
FLAT_FAULT_FIGURE = clock skew
else ifeq ($(FLAT_FAULT),stream)
FLAT_FAULT_SETTINGS = FLAT_DECODER_SDC=$(FLAT_FAULT_SDC)
FLAT_FAULT_FIGURE = synd_clk .* setup
else
$(error FLAT_FAULT is spef, limit or stream, not $(FLAT_FAULT))
endif

flat-timing-fault:
	mkdir -p $(FLAT_FAULT_DIR)
ifeq ($(FLAT_FAULT),spef)
	test -f $(FLAT_SLICE_SPEF) || { echo "no slice SPEF $(FLAT_SLICE_SPEF)"; exit 1; }
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	  $(FLAT_SLICE_SPEF) > $(FLAT_FAULT_SPEF)
endif
ifeq ($(FLAT_FAULT),stream)
	test "$(FLAT_SCOPE)" = decoder || { echo "the stream fault needs FLAT_SCOPE=decoder"; exit 1; }
	sed 's/^\( *set synd_budget\) 370$$/\1 700/' $(FLAT_DECODER_SDC) > $(FLAT_FAULT_SDC)
	grep -q '^ *set synd_budget 700$$' $(FLAT_FAULT_SDC) || { echo "no syndrome budget of 370 ps in $(FLAT_DECODER_SDC)"; exit 1; }
endif
	if $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk flat-timing FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_DIR=$(FLAT_FAULT_DIR) $(FLAT_FAULT_SETTINGS); then \
	  echo "flat timing passed a bad input ($(FLAT_FAULT))"; exit 1; \
	fi
	grep -q '^$(FLAT_FAULT_FIGURE), .*FAIL$$' $(FLAT_FAULT_WORK)/summary.txt
	echo "flat timing failed on the bad input ($(FLAT_FAULT)), as it must"

# Own checks on the finished levels
# Each runs even if another fails, and any failure fails the whole.
FINAL_CHECKS := scan-shift-slice scan-shift-decoder slvt-share partition-utilization flat-timing total-ir

.PHONY: final-checks partition-utilization

final-checks:
	passed=0; failed=0; \
	for check in $(FINAL_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_DIR)/checks.mk $$check CHECK_STAGE=final; then \
	    passed=$$((passed + 1)); \
	  else echo "own checks: $$check failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The floorplan check, partition utilization (62%) among its items, on the
# slice as the stage left it.
partition-utilization:
	test -f $(CHECK_SLICE_DEF) || { echo "no slice DEF $(CHECK_SLICE_DEF)"; exit 1; }
	$(PYTHON) $(CHECKS_ROOT)/flow/check_floorplan.py slice $(CHECK_SLICE_DEF) \
	  --settings $(BUILD_DIR)/slice/floorplan/settings.json --config $(CHECKS_ROOT)/flow/slice/config.mk \
	  --platform $(FLOW_HOME)/platforms/asap7 $(if $(filter final,$(CHECK_STAGE)),--finished)

# PLL placement, keep-out and supplies
# The check reads the finished DEF and the merged GDS, whatever CHECK_STAGE
# says. The fault target copies both with a cell moved into the ring, a
# signal wire, a VDD stripe and a GDS box over the PLL, and the VSSA bump
# moved off the PLL's pin. It passes only if the check misses each of them.
# Both read the GDS through the klayout module, which PYTHON_EXE has.
PLL_DEF ?= $(BUILD_DIR)/decoder/layout/final.def
PLL_GDS ?= $(BUILD_DIR)/decoder/layout/final.gds
PLL_LEFS ?= $(CHECKS_ROOT)/views/core_pll.lef $(BUILD_DIR)/slice/views/qldpc_slice.lef
PLL_FAULT_DIR ?= $(BUILD_DIR)/decoder/checks/pll
PLL_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
PLL_CHECK = $(PLL_PYTHON) $(CHECKS_DIR)/pll_keepout.py --platform $(FLOW_HOME)/platforms/asap7 \
  $(addprefix --lef ,$(PLL_LEFS))

.PHONY: pll-keepout pll-keepout-fault

pll-keepout:
	$(PLL_CHECK) $(PLL_DEF) --gds $(PLL_GDS)

pll-keepout-fault:
	mkdir -p $(PLL_FAULT_DIR)
	$(PLL_PYTHON) $(CHECKS_DIR)/pll_fault_def.py $(PLL_DEF) $(PLL_FAULT_DIR)/damaged.def \
	  --fault cell --fault wire --fault strap --fault bump --gds $(PLL_GDS) $(PLL_FAULT_DIR)/damaged.gds
	status=0; $(PLL_CHECK) $(PLL_FAULT_DIR)/damaged.def --gds $(PLL_FAULT_DIR)/damaged.gds \
	  > $(PLL_FAULT_DIR)/fault.txt || status=$$?; cat $(PLL_FAULT_DIR)/fault.txt; \
	test $$status -eq 1 || { echo "PLL check exited $$status on the damaged layout, not 1"; exit 1; }
	for item in 'no cell within' 'no signal wire' 'no VDD or VSS' 'VSSA fed' 'GDS: only'; do \
	  grep -q "^MISS  $$item" $(PLL_FAULT_DIR)/fault.txt || { echo "PLL check did not miss: $$item"; exit 1; }; \
	done
	rm -f $(PLL_FAULT_DIR)/damaged.def $(PLL_FAULT_DIR)/damaged.gds
	echo "PLL check failed on the damaged layout, as it must"

FINAL_CHECKS += pll-keepout
