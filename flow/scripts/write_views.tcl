# Abstract and timing model of the placed slice, one corner a session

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
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
set view $::env(DESIGN)_$::env(VIEW)
write_timing_model -library_name $view -cell_name $::env(DESIGN) $::env(VIEWS)/$view.lib
if {$::env(VIEW) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN).lef
}
