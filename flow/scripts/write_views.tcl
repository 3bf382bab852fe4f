# Abstract and timing model of the slice, one corner a session

# With several corners loaded, every model would get the slow corner's
# clock-to-output, which hides hold misses at the top.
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
# The placed slice is timed on estimated wires with ideal clocks, the
# finished one on extracted wires through its clock tree.
if {$::env(STAGE) eq "final"} {
  read_db $::env(RESULTS)/6_final.odb
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  read_db $::env(RESULTS)/3_place.odb
  read_sdc $::env(VIEW_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

set_clock_latency -source 0 [all_clocks]
set view $::env(DESIGN)_$::env(VIEW)
write_timing_model -library_name $view -cell_name $::env(DESIGN) $::env(VIEWS)/$view.lib
if {$::env(VIEW) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN).lef
}
