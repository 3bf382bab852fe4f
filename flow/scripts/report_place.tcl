# Placement readout: slow-corner timing, congestion and the placed DEF

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(OMP_NUM_THREADS)

foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*]] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(RESULTS)/3_place.sdc
source $platform/setRC.tcl

write_def placed.def

# timing after placement, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > timing_hold.rpt
puts "placement:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
puts "placement: instances [llength [[ord::get_db_block] getInsts]]"

# congestion from a global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
global_route -allow_congestion -congestion_report_file congestion.rpt -guide_file route.guide -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 > timing_setup_grt.rpt
puts "global route:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# M6 over the memory columns, from the route guides
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fake* $master] && $master ni $memories} {
    lappend memories $master
  }
}
if {[llength $memories] > 0} {
  set lefs {}
  foreach master $memories {
    lappend lefs --lef $::env(PLATFORM_DIR)/lef/$master.lef
  }
  set usage [exec python3 [file join [file dirname [info script]] column_usage.py] \
    placed.def route.guide {*}$lefs]
  puts $usage
  set report [open column_usage.txt w]
  puts $report $usage
  close $report
}
