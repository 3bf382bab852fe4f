# Four-state reset check of the decoder RTL

XCHECK = $(or $(BUILD),build)/equiv/xcheck
XCHECK_RTL_DIR ?= rtl
XCHECK_SEED ?= 1
POPPY ?= poppy
XCHECK_BUILD_THREADS ?= 4

# The PLL stub gives way to its model, and the kit cells that the RTL
# instantiates come from the platform's behavioural models. Neither the RTL
# nor the PLL model sets a timescale, so one is given on the command line,
# or the model's picosecond delays round to zero and its clock stalls the
# simulator.
XCHECK_RTL = $(XCHECK_RTL_DIR)/qldpc_pkg.sv \
  $(filter-out %/qldpc_pkg.sv %/core_pll.sv,$(sort $(wildcard $(XCHECK_RTL_DIR)/*.sv $(XCHECK_RTL_DIR)/*/*.sv)))
XCHECK_MODELS = tb/models/core_pll_model_pkg.sv $(filter-out %/core_pll_model_pkg.sv,$(sort $(wildcard tb/models/*.sv)))
XCHECK_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)

# To see the check fail, run it on a copy of the RTL in which one control
# register has lost its reset, such as the syndrome buffer's full flags:
#   mkdir -p build/equiv/broken && rm -rf build/equiv/broken/rtl && cp -r rtl build/equiv/broken/
#   sed -i '/^ *full <= .0;$/d' build/equiv/broken/rtl/spine/qldpc_spine_syndrome.sv
#   make xcheck XCHECK_RTL_DIR=build/equiv/broken/rtl
# synd_ready is then x from a few cycles after reset on, and the run ends
# with XCHECK FAIL and exit 1. Note that a register whose x only reaches an
# if or case condition can pass, because the simulator takes the else arm.

.PHONY: xcheck

xcheck:
	test -n "$(XCHECK_CELLS)" || { echo "no kit cell models under $(FLOW_HOME)"; exit 1; }
	test -f $(XCHECK_RTL_DIR)/top/qldpc_decoder.sv
	mkdir -p $(XCHECK)
	printf '%s\n' $(XCHECK_RTL) $(XCHECK_MODELS) > $(XCHECK)/files.f
	printf -- '-v %s\n' $(XCHECK_CELLS) >> $(XCHECK)/files.f
	echo tb/xcheck_tb.sv >> $(XCHECK)/files.f
	status=0; \
	$(POPPY) sim -f $(XCHECK)/files.f --top xcheck_tb --seed $(XCHECK_SEED) \
	  --timescale 1ns/1ps --threads 1 --build-threads $(XCHECK_BUILD_THREADS) \
	  > $(XCHECK)/xcheck.log 2>&1 || status=$$?; \
	grep -m 40 -E 'XCHECK|error' $(XCHECK)/xcheck.log || true; \
	test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK)/xcheck.log
