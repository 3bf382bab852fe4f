# Layout tool settings of each level, for flow/Makefile

LAYOUT_TOOL_TCL_decoder ?= $(TOOLS_DIR)/layout_decoder.tcl

# Timing ECO on each level's routed database, where the level has one
ROUTE_ECO_TCL_decoder ?= $(TOOLS_DIR)/route_eco.tcl
ROUTE_ECO_TCL_slice ?= $(TOOLS_DIR)/route_eco.tcl
