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

CHECK_SLICE_ODB = $(BUILD_DIR)/slice/layout/work/results/asap7/slice/base/3_place.odb
CHECK_DECODER_ODB = $(BUILD_DIR)/decoder/layout/work/results/asap7/decoder/base/3_place.odb
CHECK_SLICE_DEF = $(BUILD_DIR)/slice/layout/placed.def
CHECK_DECODER_DEF = $(BUILD_DIR)/decoder/layout/placed.def
CHECK_SLICE_NETLIST = $(BUILD_DIR)/slice/checks/placed.v
CHECK_DECODER_NETLIST = $(BUILD_DIR)/decoder/checks/placed.v
MEMORY_MODELS = $(sort $(wildcard $(CHECKS_ROOT)/tb/models/fake*.sv))
PLL_MODELS = $(CHECKS_ROOT)/tb/models/core_pll_model_pkg.sv $(CHECKS_ROOT)/tb/models/core_pll.sv

SCAN_SHIFT = $(PYTHON) $(CHECKS_DIR)/scan_shift.py --models $(CELL_MODELS) \
  --verilator $(VERILATOR) --threads $(CHECK_THREADS) --seed $(CHECK_SEED)

# $(call placed_netlist,odb,netlist)
define placed_netlist
test -f $(1) || { echo "no placed database $(1): run make -C flow place-slice place-decoder"; exit 1; }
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
