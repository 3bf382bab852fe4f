# Static IR drop of one level (slice or decoder) for total_ir.py

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set level $::env(LEVEL)
set out $::env(OUT)
set rails {VDD VSS}
set_thread_count $::env(THREADS)

proc liberty_supply {path net} {
  set channel [open $path]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set volts ""
  while {[gets $channel line] >= 0} {
    if {[regexp "voltage_map\\s*\\(\\s*$net\\s*,\\s*(\[-0-9.eE+\]+)\\s*\\)" $line -> volts]} {
      break
    }
    if {[regexp {^\s*cell\s*\(} $line]} {
      break
    }
  }
  close $channel
  if {$volts eq ""} {
    error "total_ir: no voltage_map for $net in $path"
  }
  return $volts
}

proc read_result {path} {
  set channel [open $path]
  set result [dict create]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] key value
    dict set result $key $value
  }
  close $channel
  return $result
}

# libraries of the corner
set cell_libs {}
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_*.lib*]] {
  if {![string match *FAKE* $lib]} {
    lappend cell_libs $lib
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# design and parasitics
read_db $::env(ODB)
set block [ord::get_db_block]
set design [$block getName]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set parasitics extracted
} else {
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}

# Supply from the cell libraries. The memories' Liberty states 0.7 V, so the
# voltage is set on each rail rather than left to whichever library wins.
set supply [dict create]
foreach rail $rails {
  foreach lib $cell_libs {
    set volts [liberty_supply $lib $rail]
    if {[dict exists $supply $rail] && [dict get $supply $rail] != $volts} {
      error "total_ir: $rail is [dict get $supply $rail] V in one library and $volts V in $lib"
    }
    dict set supply $rail $volts
  }
  set_pdnsim_net_voltage -net $rail -voltage [dict get $supply $rail]
}

# The platform gives M8 and M9 no resistance, and the drop analysis stops
# on them (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Feed points
# With block pins on a rail the drop analysis feeds it there, as sign-off
# feeds a level. Sign-off takes only the pins' highest layer, so pins on
# several layers would make this run read low.
set feed [dict create]
foreach rail $rails {
  set bterm [$block findBTerm $rail]
  if {$bterm eq "NULL"} {
    error "total_ir: $design has no $rail pin to feed the grid from"
  }
  set layers {}
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      incr shapes
    }
  }
  set layers [lsort -unique $layers]
  if {[llength $layers] != 1} {
    error "total_ir: $rail pins of $design lie on [llength $layers] layers ($layers)"
  }
  puts "total_ir: $rail fed at $shapes pin shapes on $layers"
  dict set feed $rail "$shapes on $layers"
}

# Macro power
# Each macro gets the power of the first pattern that its master matches,
# and a hardened block the total of its own level's run.
set macro_mw {}
foreach entry $::env(MACRO_MW) {
  lappend macro_mw {*}[split $entry =]
}
set block_design ""
if {[info exists ::env(BLOCK_RESULT)] && $::env(BLOCK_RESULT) ne ""} {
  set inner [read_result $::env(BLOCK_RESULT)]
  set block_design [dict get $inner design]
  set block_mw [dict get $inner power_mw]
  set macro_mw [linsert $macro_mw 0 $block_design $block_mw]
}
set blocks {}
set sta_corner [sta::cmd_corner]
set design_mw [expr {1e3 * [lindex [sta::design_power $sta_corner] 3]}]
set liberty_macro_mw 0.0
set set_macro_mw 0.0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set power ""
  foreach {pattern mw} $macro_mw {
    if {[string match $pattern $master]} {
      set power $mw
      break
    }
  }
  if {$power eq ""} {
    error "total_ir: no power given for $name ($master)"
  }
  if {$master eq $block_design} {
    lappend blocks $name
  }
  set liberty_macro_mw [expr {$liberty_macro_mw + 1e3 * [lindex [sta::instance_power [get_cells $name] $sta_corner] 3]}]
  set set_macro_mw [expr {$set_macro_mw + $power}]
  set_pdnsim_inst_power -inst $name -power [expr {1e-3 * $power}]
  incr macros
}
set cell_mw [expr {$design_mw - $liberty_macro_mw}]
set activity "default"

# Cell power of the workload
# Sign-off's power run writes each instance's power on the bench's workload,
# which is about twice what the default activity gives. Every standard cell
# then draws that power, and one missing from the file stops the run.
if {[info exists ::env(INSTANCE_POWER)] && $::env(INSTANCE_POWER) ne ""} {
  set channel [open $::env(INSTANCE_POWER)]
  gets $channel header
  if {[lindex [split $header "\t"] 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
    error "total_ir: $::env(INSTANCE_POWER) has no instance and total_w columns"
  }
  set workload [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    dict set workload [lindex $fields 0] [lindex $fields end]
  }
  close $channel
  set cell_mw 0.0
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $workload $name]} {
      error "total_ir: no workload power for $name in $::env(INSTANCE_POWER)"
    }
    set watts [dict get $workload $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set cell_mw [expr {$cell_mw + 1e3 * $watts}]
    incr cells
  }
  set activity "workload of $::env(INSTANCE_POWER), $cells cells"
}
set power_mw [expr {$cell_mw + $set_macro_mw}]
puts [format "total_ir: %s draws %.3f mW, cells %.3f mW, %d macros %.3f mW" \
  $design $power_mw $cell_mw $macros $set_macro_mw]

# drop on each rail
foreach rail $rails {
  analyze_power_grid -net $rail -voltage_file $out/$rail.voltage.csv -error_file $out/$rail.grid.rpt
}

# written last, so that an interrupted run leaves no result
set result [open $out/result.tsv.tmp w]
puts $result "level\t$level"
puts $result "design\t$design"
puts $result "database\t$::env(ODB)"
puts $result "corner\t$corner"
puts $result "parasitics\t$parasitics"
puts $result "activity\t$activity"
foreach rail $rails {
  puts $result "supply_${rail}_v\t[dict get $supply $rail]"
  puts $result "feed_${rail}\t[dict get $feed $rail]"
}
puts $result "cell_mw\t[format %.4f $cell_mw]"
puts $result "macros\t$macros"
puts $result "macro_mw\t[format %.4f $set_macro_mw]"
puts $result "power_mw\t[format %.4f $power_mw]"
if {$block_design ne ""} {
  puts $result "block_design\t$block_design"
  puts $result "block_mw\t$block_mw"
  puts $result "blocks\t[lsort -dictionary $blocks]"
}
close $result
file rename -force $out/result.tsv.tmp $out/result.tsv
