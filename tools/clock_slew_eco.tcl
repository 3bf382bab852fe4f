# Clock slew ECO on a routed level, run ahead of the timing ECO

# Sign-off allows 60 ps of slew at each register and memory clock pin at the
# typical corner. A leaf whose loads drift apart after the tree step can pass
# that once routed: on slice-50 a BUFx6f leaf drove 25 registers in one spot
# and one 18 um away, which read 89.8 ps at the slow corner and 75.2 ps at the
# typical one. Here, on extracted wires at the slow corner, the driver of every
# clock pin over CLOCK_SLEW_LIMIT (ps) becomes CLOCK_SLEW_CELL, and a pin that
# is still over the limit gets a buffer of CLOCK_SLEW_LOAD_CELL of its own.
# The layout tool places and routes each edit at once (follow_edits).
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(OMP_NUM_THREADS)
source $::env(FLOW_DIR)/scripts/corner_libs.tcl
read_db $::env(RESULTS)/5_2_route.odb
if {[info exists ::env(ECO_MODE)]} {
  set ::env(SIGNOFF_MODE) $::env(ECO_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
} else {
  read_sdc $::env(RESULTS)/5_1_grt.sdc
}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set rules [list -ext_model_file $platform/rcx_patterns.rules]
follow_edits
extract_parasitics {*}$rules -for_timing

set limit $::env(CLOCK_SLEW_LIMIT)

proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# Clock pins over the limit, grouped by the cell that drives them
proc over_limit {} {
  set groups [dict create]
  set worst 0
  foreach pin [all_registers -clock_pins] {
    set slew [pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $::limit} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "clock slew eco: no single driver for [get_full_name $pin]"
    }
    dict lappend groups [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
  }
  return [list $worst $groups]
}

lassign [over_limit] worst groups
puts [format "clock slew eco: worst clock pin slew %.1f ps, %d drivers with pins over %s ps" \
  $worst [dict size $groups] $limit]

# Stronger drivers
set resized 0
dict for {driver pins} $groups {
  set cell [get_cells $driver]
  set master [get_property $cell ref_name]
  if {![string match BUF* $master] || $master eq $::env(CLOCK_SLEW_CELL)} {
    continue
  }
  replace_cell $cell $::env(CLOCK_SLEW_CELL)
  puts "clock slew eco: $driver from $master to $::env(CLOCK_SLEW_CELL) for [llength $pins] pins"
  incr resized
}
if {$resized > 0} {
  puts "clock slew eco: [follow_edits -detailed -extract_args $rules]"
  extract_parasitics {*}$rules -for_timing
}

# Own buffers for the pins still over
lassign [over_limit] worst groups
set index 0
dict for {driver pins} $groups {
  insert_buffer -buffer_cell $::env(CLOCK_SLEW_LOAD_CELL) -load_pins [get_pins $pins] \
    -buffer_name clock_slew_$index -net_name clock_slew_$index
  puts "clock slew eco: buffer on the net of $driver for [llength $pins] pins"
  incr index
}
if {$index > 0} {
  puts "clock slew eco: [follow_edits -detailed -extract_args $rules]"
  extract_parasitics {*}$rules -for_timing
}

lassign [over_limit] worst groups
puts [format "clock slew eco: worst clock pin slew %.1f ps after the ECO" $worst]
if {[dict size $groups] > 0} {
  error "clock slew eco: [dict size $groups] drivers still have clock pins over $limit ps"
}
global_route -end_incremental
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS)/5_2_route.odb
