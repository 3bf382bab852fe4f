# Layout tool settings of each level, for flow/Makefile

LAYOUT_TOOL_TCL_decoder ?= $(TOOLS_DIR)/layout_decoder.tcl

# Clock ECO on the top's routed database
CLOCK_ECO_TCL_decoder ?= $(TOOLS_DIR)/clock_eco.tcl

# Clock slew ECO on each level's routed database
CLOCK_SLEW_ECO_TCL ?= $(TOOLS_DIR)/clock_slew_eco.tcl

# Timing ECO on each level's routed database, where the level has one
ROUTE_ECO_TCL_decoder ?= $(TOOLS_DIR)/route_eco.tcl
ROUTE_ECO_TCL_slice ?= $(TOOLS_DIR)/route_eco.tcl

# Design-rule check of each level's finished route, after its ECOs and fill
ROUTE_CHECK_TCL ?= $(TOOLS_DIR)/route_check.tcl
