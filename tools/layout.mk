# Layout tool settings of each level, for flow/Makefile

LAYOUT_TOOL_TCL_decoder ?= $(TOOLS_DIR)/layout_decoder.tcl
