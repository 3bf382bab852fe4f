# Tool commands for the top-level Makefile and flow/Makefile

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

GATESYN ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
OPENROAD_GUI_EXE ?= $(shell command -v openroad)
POPPY ?= poppy
EQCHECK ?= eqcheck

SYNTH_THREADS ?= 8
SYNTH_LATE_DERATE ?= 1.10

# $(call synthesize,top,sources,libraries,sdc,netlist,reports,black boxes[,stages])
# The stages guide the equivalence check and leave the netlist unchanged.
define synthesize
mkdir -p $(6)
$(if $(8),rm -rf $(8))
$(GATESYN) $(TOOLS_DIR)/synth.tcl -top $(1) -files "$(2)" -libs "$(3)" \
  -sdc $(4) -out $(5) -reports $(6) -threads $(SYNTH_THREADS) -late_derate $(SYNTH_LATE_DERATE) \
  -blackboxes "$(7)" $(if $(8),-stages $(8)) 2>&1 | tee $(6)/synth.log
endef
