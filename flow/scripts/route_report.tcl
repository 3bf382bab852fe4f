# Readout of the slice after the clock tree, the global route or the detailed route

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set stage $::env(STAGE)
set_thread_count $::env(OMP_NUM_THREADS)

source [file join [file dirname [info script]] corner_libs.tcl]

proc count_violations {path} {
  set violations 0
  set drc [open $path]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
  return $violations
}

switch $stage {
  cts {
    read_db $results/4_cts.odb
    read_sdc $results/4_cts.sdc
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    write_def cts.def
  }
  grt {
    read_db $results/5_1_grt.odb
    read_sdc $results/5_1_grt.sdc
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
    write_def global_route.def
  }
  route {
    read_db $results/5_route.odb
    read_sdc $results/5_route.sdc
    source $platform/setRC.tcl
    write_def routed.def
    set routed [count_violations $::env(REPORTS)/5_route_drc.rpt]
    puts "route: $routed violations at the end of the detailed route"
    set violations [count_violations $::env(ROUTE_DRC_REPORT)]
    puts "route: $violations violations left in the finished route"

    # Extraction refuses a layout with shorts, so the estimate from the
    # global routes stands in for it and is named as such.
    # -for_timing hands the extracted wires to the timer; without it the
    # routed slice was timed with no wire parasitics at all.
    if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing} message]} {
      puts "route: no extraction ($message), timing from the global routes"
      estimate_parasitics -global_routing
    }
  }
  default {
    error "route_report: unknown stage $stage"
  }
}
set_propagated_clock [all_clocks]

# clock tree at the slow corner: late arrival with derates, and slew
report_clock_latency -corner slow -digits 1
set arrivals [dict create registers {} memories {}]
set worst_slew 0
set worst_pin ""
set over 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set kind registers
  if {[string match fake* $cell]} {
    set kind memories
  } elseif {$cell eq "qldpc_slice"} {
    set kind "slice clock pins"
  }
  dict lappend arrivals $kind \
    [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {$slew > 60} {
    incr over
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
dict for {kind times} $arrivals {
  if {[llength $times] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "$stage: %d %s clocked at %.1f to %.1f ps, mean %.1f, spread %.1f" [llength $times] $kind \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
puts [format "$stage: clock pin slew at most %.1f ps (%s), %d pins over 60 ps" $worst_slew $worst_pin $over]

# timing
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > timing_setup_$stage.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > timing_hold_$stage.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > electrical_$stage.rpt
puts "$stage:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
puts "$stage: instances [llength [[ord::get_db_block] getInsts]]"

# A routed level with negative slack fails its make target, so that CI stops
# on it as it does on router violations, unless the level's slack stands in
# the pending list (SLACK_PENDING).
if {$stage eq "route"} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {$setup < 0 || $hold < 0} {
    set message [format "route: negative slack after extraction, setup %.1f ps, hold %.1f ps" $setup $hold]
    if {[info exists ::env(SLACK_PENDING)] && $::env(SLACK_PENDING) eq "1"} {
      puts "$message, listed as pending"
    } else {
      error $message
    }
  }
}

if {$stage eq "grt" && [info exists ::env(COLUMN_USAGE)]} {
  set lefs {}
  foreach lib $::env(MACRO_LIBS) {
    lappend lefs --lef $platform/lef/[file rootname [file tail $lib]].lef
  }
  set usage [exec python3 [file join [file dirname [info script]] column_usage.py] \
    global_route.def $results/route.guide {*}$lefs]
  puts $usage
  set report [open column_usage_grt.txt w]
  puts $report $usage
  close $report
}

# Only a clean route is the final layout, unless the level's routing stands
# in the pending list.
if {$stage eq "route"} {
  if {$violations > 0} {
    if {[info exists ::env(ROUTING_PENDING)] && $::env(ROUTING_PENDING) eq "1"} {
      puts "route: $violations violations left, listed as pending"
    } else {
      error "route: $violations violations left, final.def not written"
    }
  }
  write_def final.def
}
