# Parasitics and timing model of a finished level at one corner

# As in write_views.tcl, only one corner is loaded, or the fast model would
# get the slow corner's clock-to-output.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_*.lib*]] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Extraction
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)

# Timing model
if {[info exists ::env(LIBERTY)]} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name [file rootname [file tail $::env(LIBERTY)]] \
    -cell_name $::env(DESIGN) $::env(LIBERTY)
}

# Abstract
# The obstructions follow the drawn shapes instead of covering each layer
# whole, so the keep-out ring and the grid's cut-out around the PLL show.
if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef $::env(ABSTRACT)
}
