# Clock ECO on the routed top, run ahead of the timing ECO

# The tree builder balances the top on estimated wires. Once routed, the
# padded branches of the spine's gated lanes ended up to 65 ps later than
# their estimate and the north strip's registers about 10 ps later, so the
# latest registers exceeded the insertion limit and the syndrome inputs'
# registers sat more than 5% of the period before the mean (decoder-57).
# Both are mended here on extracted wires at the slow corner: padding buffers
# on the path to the latest register are taken out while the insertion
# delay exceeds CLOCK_ECO_INSERTION, and the port registers that are earlier
# than the mean by more than CLOCK_ECO_PORT_WINDOW get a buffer of
# CLOCK_ECO_DELAY_CELL on their leaf net. The layout tool places and routes
# each edit at once (follow_edits).
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(OMP_NUM_THREADS)
source $::env(FLOW_DIR)/scripts/corner_libs.tcl
read_db $::env(RESULTS)/5_2_route.odb
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set rules [list -ext_model_file $platform/rcx_patterns.rules]
follow_edits
extract_parasitics {*}$rules -for_timing

set source_pin [get_pins $::env(CLOCK_ECO_SOURCE)]
set insertion_limit $::env(CLOCK_ECO_INSERTION)
set port_window $::env(CLOCK_ECO_PORT_WINDOW)

# Register clock pins of the core clock, without clock gates and macros
set clock_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst is_clock_gate] || [get_property $inst is_memory] || [get_property $inst is_macro]} {
    continue
  }
  lappend clock_pins $pin
}

proc insertion {pin} {
  expr {[get_property $pin arrival_max_rise] - [get_property $::source_pin arrival_max_rise]}
}

proc driver_cell {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  get_cells -of_objects $driver
}

proc net_loads {net} {
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

proc cell_pin {cell name} {
  get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"
}

proc wire_length {net} {
  set wire [[[ord::get_db_block] findNet [get_full_name $net]] getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  expr {[$wire getLength] / 1000.0}
}

# A padding buffer stands between two buffers on nets with no other load.
# Taking one out joins its two nets, so a repeater of the trunk, whose nets
# are long, is left in: on decoder-62, taking out a BUFx12f between nets
# of 128 and 112 um made the south row 19 ps later.
proc padding_buffer {cell} {
  if {![string match BUF* [get_property $cell ref_name]]} {
    return 0
  }
  set input [get_nets -of_objects [cell_pin $cell A]]
  set output [get_nets -of_objects [cell_pin $cell Y]]
  if {[net_loads $input] != 1 || [net_loads $output] != 1} {
    return 0
  }
  if {[wire_length $input] + [wire_length $output] > $::env(CLOCK_ECO_JOINED_WIRE)} {
    return 0
  }
  set driver [driver_cell $input]
  expr {$driver ne "" && [string match BUF* [get_property $driver ref_name]]}
}

# Insertion delay
# Each round takes out the padding buffer nearest to the latest register.
proc latest_register {} {
  set latest ""
  set latest_insertion 0
  foreach pin $::clock_pins {
    set value [insertion $pin]
    if {$latest eq "" || $value > $latest_insertion} {
      set latest $pin
      set latest_insertion $value
    }
  }
  list $latest $latest_insertion
}

for {set round 0} {$round < $::env(CLOCK_ECO_ROUNDS)} {incr round} {
  lassign [latest_register] latest latest_insertion
  puts [format "clock eco: insertion %.1f ps at %s" $latest_insertion [get_full_name $latest]]
  if {$latest_insertion <= $insertion_limit} {
    break
  }
  if {$round > 0 && $latest_insertion >= $last_insertion} {
    puts "clock eco: the last buffer taken out gained nothing, so no more are"
    break
  }
  set last_insertion $latest_insertion

  set padding ""
  set net [get_nets -of_objects $latest]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_cell $net]
    if {$driver eq ""} {
      break
    }
    if {[padding_buffer $driver]} {
      set padding $driver
      break
    }
    set input [cell_pin $driver A]
    if {$input eq ""} {
      set input [cell_pin $driver CLK]
    }
    if {$input eq ""} {
      break
    }
    set net [get_nets -of_objects $input]
  }
  if {$padding eq ""} {
    puts "clock eco: no padding buffer on the path to [get_full_name $latest]"
    break
  }
  puts "clock eco: taking out [get_full_name $padding] ([get_property $padding ref_name])"
  remove_buffers $padding
  puts "clock eco: [follow_edits -detailed -extract_args $rules]"
  extract_parasitics {*}$rules -for_timing
}
lassign [latest_register] latest latest_insertion
puts [format "clock eco: insertion %.1f ps at %s after the ECO" $latest_insertion [get_full_name $latest]]

# Port registers
# Registers on the paths of the stream and core scan ports, with the
# register mean as the sign-off reads it.
set total 0
foreach pin $clock_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $clock_pins]}]
set ports [get_ports $::env(CLOCK_ECO_PORTS)]
set port_pins [dict create]
foreach port $ports {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    if {[get_property $end is_port]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
    if {$clock_pin ne "" && "core_clk" in [get_full_name [get_property $clock_pin clocks]]} {
      dict set port_pins [get_full_name $clock_pin] 1
    }
  }
}

set groups [dict create]
dict for {name _} $port_pins {
  set offset [expr {[get_property [get_pins $name] arrival_max_rise] - $mean}]
  if {$offset < -$port_window} {
    dict lappend groups [get_full_name [get_nets -of_objects [get_pins $name]]] $name
  }
}
puts [format "clock eco: %d port registers, mean %.1f ps, %d leaf nets with registers over %s ps early" \
  [dict size $port_pins] $mean [dict size $groups] $port_window]
set index 0
dict for {net names} $groups {
  insert_buffer -buffer_cell $::env(CLOCK_ECO_DELAY_CELL) -load_pins [get_pins $names] \
    -buffer_name clock_eco_port_$index -net_name clock_eco_port_$index
  puts "clock eco: delay buffer on $net for [llength $names] port registers"
  incr index
}
if {$index > 0} {
  puts "clock eco: [follow_edits -detailed -extract_args $rules]"
  extract_parasitics {*}$rules -for_timing
}

set low 0
set high 0
dict for {name _} $port_pins {
  set offset [expr {[get_property [get_pins $name] arrival_max_rise] - $mean}]
  set low [expr {min($low, $offset)}]
  set high [expr {max($high, $offset)}]
}
puts [format "clock eco: port registers from %.1f to %.1f ps of the mean" $low $high]
global_route -end_incremental
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS)/5_2_route.odb
