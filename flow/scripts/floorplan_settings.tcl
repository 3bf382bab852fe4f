# Floorplan settings

# The floorplan step resizes cells for setup before any step has set the
# platform's barred cells, and put about 2,000 xp cells into the slice.
set_dont_use $::env(DONT_USE_CELLS)

# Settings of the layout tool itself, where the level has any
if {[info exists ::env(LAYOUT_TOOL_TCL)] && $::env(LAYOUT_TOOL_TCL) ne ""} {
  source $::env(LAYOUT_TOOL_TCL)
}
