# Flat timing of the decoder and its slices in one mode at one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set slices $::env(FLAT_BLOCK_INSTANCES)
set_thread_count $::env(FLAT_THREADS)

proc need {path} {
  if {![file readable $path]} {
    error "flat_timing: cannot read $path"
  }
  return $path
}

# Liberty
# The same releases of the cell libraries as the slice's route report reads.
# The folder also holds a later SIMPLE_RVT_FF, which differs in delays.
set tag [dict get {slow SS fast FF} $corner]
set libs [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE}_*VT_${tag}_nldm_211120.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_INVBUF_*VT_${tag}_nldm_220122.lib.gz \
  $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_${tag}_nldm_220123.lib]
if {[llength $libs] != 15} {
  error "flat_timing: [llength $libs] cell libraries for $tag in $platform, not 15 (LVT, RVT and SLVT)"
}
foreach lib [lsort $libs] {
  read_liberty $lib
}
foreach lib $::env(FLAT_MEMORY_LIBS) {
  read_liberty [need $lib]
}
read_liberty [need [dict get $::env(FLAT_PLL_LIBS) $corner]]

# Netlists
read_verilog [need $::env(FLAT_TOP_NETLIST)]
if {$slices ne ""} {
  read_verilog [need $::env(FLAT_BLOCK_NETLIST)]
}
if {![link_design -no_black_boxes $top]} {
  error "flat_timing: $top does not link, a cell is in no library or netlist"
}

# Every slice must be a hierarchical instance with its own cells, not a box
# from a stray Liberty view.
if {$slices ne ""} {
  set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == $block" *] {get_full_name $cell}]]
  if {$found ne [lsort $slices]} {
    error "flat_timing: instances of $block are {$found}, expected {$slices}"
  }
  foreach slice $slices {
    if {![get_property [get_cells $slice] is_hierarchical]} {
      error "flat_timing: $slice is a leaf cell, not a hierarchical instance"
    }
  }
}

# Parasitics
read_spef [need $::env(FLAT_TOP_SPEF)]
foreach slice $slices {
  read_spef -path $slice [need $::env(FLAT_BLOCK_SPEF)]
}

# Annotation
# A driver without parasitics is let pass only if its net has no load or it
# is a tie cell, whose net carries no transition. Each one let pass is named
# in the report. A partly annotated driver always counts, because it marks a
# net that crosses a level boundary with one side missing.
report_parasitic_annotation -report_unannotated > annotation_raw.rpt
set stream [open annotation_raw.rpt]
set lists {}
set section ""
while {[gets $stream line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    dict set lists $kind {}
    dict set counts $kind $count
  } elseif {$section ne "" && [string trim $line] ne ""} {
    dict lappend lists $section [string trim $line]
  }
}
close $stream
foreach kind {unannotated {partially unannotated}} {
  if {![dict exists $lists $kind] || [llength [dict get $lists $kind]] != [dict get $counts $kind]} {
    error "flat_timing: cannot parse the annotation report (no full list of $kind drivers)"
  }
}

set missing {}
set passed {}
foreach name [dict get $lists unannotated] {
  set driver [get_pins -quiet $name]
  set function ""
  if {$driver ne ""} {
    set function [get_property [get_property $driver liberty_port] function]
  } else {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "flat_timing: annotation report names $name, which is no pin or port"
  }

  # An output left open has the net NULL.
  set net [get_nets -quiet -of_objects $driver]
  set loads 0
  if {$net ni {"" NULL}} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    lappend passed "$name unloaded"
  } elseif {$function in {0 1}} {
    lappend passed "$name tie"
  } else {
    lappend missing "$name $loads loads"
  }
}
foreach name [dict get $lists {partially unannotated}] {
  lappend missing "$name partial"
}
set report [open annotation.rpt w]
puts $report "drivers without parasitics that fail ([llength $missing])"
foreach entry $missing {
  puts $report "  $entry"
}
puts $report "drivers without parasitics let pass ([llength $passed])"
foreach entry $passed {
  puts $report "  $entry"
}
close $report

# Constraints
# The PLL's source latency follows the corner. The SDC measures its port
# budgets from the mean register arrival, which needs the tree flag and the
# parasitics read before it.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc [need $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

# Worst paths
proc worst {side args} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$found eq "" || [get_property $end slack] < [get_property $found slack]} {
      set found $end
    }
  }
  return $found
}

proc describe {end} {
  format "%.2f %s %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

set setup_end [worst max]
set hold_end [worst min]
if {$setup_end eq "" || $hold_end eq ""} {
  error "flat_timing: no constrained paths in $mode"
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > hold.rpt

# Clock source
# In func mode the decoder's core clock starts at the PLL's clock output,
# found from the cell and its Liberty. The test modes and a block timed alone
# name a clock port.
if {$mode ne "func"} {
  set source [get_ports $::env(FLAT_TEST_SOURCE_PORT)]
} elseif {$::env(FLAT_SOURCE_PORT) ne ""} {
  set source [get_ports $::env(FLAT_SOURCE_PORT)]
} else {
  set plls [get_cells -quiet -filter "ref_name == $::env(FLAT_SOURCE_CELL)" *]
  if {[llength $plls] != 1} {
    error "flat_timing: [llength $plls] instances of $::env(FLAT_SOURCE_CELL), expected one"
  }
  set source {}
  foreach pin [get_pins -of_objects $plls -filter "direction == output"] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      lappend source $pin
    }
  }
  if {[llength $source] != 1} {
    error "flat_timing: [get_full_name $plls] has [llength $source] clock outputs, expected one"
  }
}
set source_name [get_full_name $source]
set clocks {}
foreach clock [all_clocks] {
  if {$source_name in [lmap object [get_property $clock sources] {get_full_name $object}]} {
    lappend clocks $clock
  }
}
if {[llength $clocks] != 1} {
  error "flat_timing: [llength $clocks] clocks defined on $source_name, expected one"
}
set clock [lindex $clocks 0]
set clock_name [get_name $clock]
set start [get_property $source arrival_max_rise]
if {![string is double -strict $start] || abs($start) > 1e6} {
  error "flat_timing: no clock arrival at $source_name ($start)"
}

# Register clock pins
# Arrivals are the late rising edge at the pin less that at the source, as
# the slice's route report gives them. Memories and clock gates are listed
# but not judged.
set levels [concat $slices [list $top]]
foreach level $levels {
  dict set arrivals $level {}
}
set memories {}
set gates {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set name [get_full_name $pin]
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "flat_timing: no clock arrival at $name ($time)"
  }
  set time [expr {$time - $start}]
  set instance [get_property $pin instance]
  if {[get_property $instance is_clock_gate]} {
    lappend gates [list $time $name]
    continue
  }
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    lappend memories [list $time $name]
    continue
  }
  set level $top
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      set level $slice
      break
    }
  }
  dict lappend arrivals $level [list $time $name]
  dict lappend early_arrivals $level [expr {[get_property $pin arrival_min_rise] - $start}]
}

proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  return [list [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
}

set report [open clock.rpt w]
puts $report [format "clock %s from %s (arrival %.1f ps at %s)" $clock_name $source_name $start $corner]
puts $report [format "%-14s %8s %10s %10s  %s" level registers earliest latest "latest pin"]
set all {}
foreach level $levels {
  set entries [dict get $arrivals $level]
  if {![llength $entries]} {
    error "flat_timing: no registers on $clock_name in $level"
  }
  lassign [spread $entries] count first last
  puts $report [format "%-14s %8d %10.1f %10.1f  %s" $level $count \
    [lindex $first 0] [lindex $last 0] [lindex $last 1]]
  lappend all {*}$entries
}
lassign [spread $all] registers earliest latest
puts $report [format "%-14s %8d %10.1f %10.1f  %s" all $registers \
  [lindex $earliest 0] [lindex $latest 0] [lindex $latest 1]]
puts $report "earliest register: [lindex $earliest 1]"
foreach {kind entries} [list memories $memories "clock gates" $gates] {
  puts $report "\n$kind, not judged ([llength $entries])"
  foreach entry [lsort -real -index 0 $entries] {
    puts $report [format "  %8.1f  %s" {*}$entry]
  }
}
close $report

# Forwarded clocks
# In func mode each stream is timed against its forwarded clock, inputs
# launched by it and outputs captured by it.
set streams {}
if {$mode eq "func"} {
  foreach stream_clock $::env(FLAT_STREAM_CLOCKS) {
    if {[get_clocks -quiet $stream_clock] eq ""} {
      error "flat_timing: no clock $stream_clock in $mode"
    }
    foreach {direction way} {input -from output -to} {
      foreach {check side} {setup max hold min} {
        set end [worst $side $way [get_clocks $stream_clock]]
        if {$end eq ""} {
          error "flat_timing: no $direction path on $stream_clock"
        }
        lappend streams "$stream_clock $direction $check [describe $end]"
        report_checks -path_delay $side $way [get_clocks $stream_clock] -fields {slew cap fanout} \
          -digits 1 >> streams.rpt
      }
    }
  }
}

# Slice boundary
# In func mode only, since the test modes keep one budget at every port. The
# pins of each interface are the slices' hierarchical pins in the decoder and
# the ports of a slice alone. Besides the worst slack through them, each pin
# gives the delay that the outside takes, in the terms of the slice's input
# and output delays. An input delay counts from the late clock at the slice's
# mean register to the first cell inside. An output delay is what the
# required time at the last cell inside leaves of the period after the early
# clock there, less the uncertainty. The boundary net is so counted outside.
proc slice_of {name slices} {
  foreach slice $slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return ""
}

proc edge_times {pin side} {
  set times {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_${side}_$edge]
    set slack [get_property $pin slack_${side}_$edge]
    if {[string is double -strict $arrival] && [string is double -strict $slack] \
      && abs($arrival) < 1e6 && abs($slack) < 1e6} {
      lappend times [list $arrival $slack]
    }
  }
  return $times
}

set period [get_property $clock period]
foreach level $levels {
  set late [lmap entry [dict get $arrivals $level] {lindex $entry 0}]
  set early [dict get $early_arrivals $level]
  dict set late_means $level [expr {$start + [tcl::mathop::+ {*}$late] / [llength $late]}]
  dict set early_means $level [expr {$start + [tcl::mathop::+ {*}$early] / [llength $early]}]
}
set boundaries {}
set interfaces [expr {$mode eq "func" ? $::env(FLAT_INTERFACES) : {}}]
foreach interface $interfaces {
  foreach direction {input output} {
    if {$slices ne ""} {
      set pins [get_pins -quiet -filter "direction == $direction" \
        [lmap slice $slices {format %s/%s_* $slice $interface}]]
    } else {
      set pins [get_ports -quiet -filter "direction == $direction" ${interface}_*]
    }
    if {![llength $pins]} {
      continue
    }
    set setup_through [worst max -through $pins]
    set hold_through [worst min -through $pins]
    if {$setup_through eq "" || $hold_through eq ""} {
      error "flat_timing: no path through the $direction pins of $interface in $mode"
    }
    report_checks -path_delay max -through $pins -fields {slew cap fanout} -digits 1 >> boundary.rpt
    report_checks -path_delay min -through $pins -fields {slew cap fanout} -digits 1 >> boundary.rpt
    set uncertainty [expr {([$setup_through target_clk_arrival] + [$setup_through crpr] \
      - [$setup_through margin] - [$setup_through data_required_time]) * [sta::time_sta_ui 1]}]

    set outside ""
    set widest ""
    foreach pin $pins {
      set name [get_full_name $pin]
      if {$slices eq ""} {
        set level $top
        set cells [list $pin]
      } else {
        set level [slice_of $name $slices]
        set cells [get_pins -quiet -filter "direction == $direction" -of_objects [get_nets -quiet $name]]
      }
      foreach cell $cells {
        foreach times [edge_times $cell max] {
          lassign $times arrival slack
          if {$direction eq "input"} {
            set taken [expr {$arrival - [dict get $late_means $level]}]
          } else {
            set taken [expr {$period - $uncertainty - ($arrival + $slack - [dict get $early_means $level])}]
          }
          if {$outside eq "" || $taken > $outside} {
            set outside $taken
            set widest $name
          }
        }
      }
    }
    if {$outside eq ""} {
      error "flat_timing: no arrival at the $direction pins of $interface in $mode"
    }
    lappend boundaries [format "%s %s %.2f %.2f %.2f %s %s %s" $interface $direction \
      [get_property $setup_through slack] [get_property $hold_through slack] $outside $widest \
      {*}[lrange [describe $setup_through] 1 2]]
  }
}

# Figures
set setup [get_property $setup_end slack]
set hold [get_property $hold_end slack]
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set figures [open figures.txt w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "top $top"
puts $figures "clock $clock_name"
puts $figures "source $source_name"
puts $figures [format "setup_slack %.2f" $setup]
puts $figures [format "hold_slack %.2f" $hold]
puts $figures "setup_path [describe $setup_end]"
puts $figures "hold_path [describe $hold_end]"
puts $figures [format "insertion %.2f" $insertion]
puts $figures [format "skew %.2f" $skew]
puts $figures "registers $registers"
puts $figures "memories [llength $memories]"
puts $figures "clock_gates [llength $gates]"
puts $figures "unannotated [llength $missing]"
puts $figures "unannotated_passed [llength $passed]"
foreach line $streams {
  puts $figures "stream $line"
}
foreach line $boundaries {
  puts $figures "boundary $line"
}
close $figures
puts [format "flat timing %s %s: setup %.1f, hold %.1f, insertion %.1f, skew %.1f ps, %d registers, %d unannotated" \
  $mode $corner $setup $hold $insertion $skew $registers [llength $missing]]
