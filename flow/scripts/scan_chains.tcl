# Scan chain helpers shared by the slice and decoder stitches

proc scan_sync_patterns {} {
  if {[info exists ::env(SCAN_SYNC_FIRST_STAGE)]} {
    return $::env(SCAN_SYNC_FIRST_STAGE)
  }
  return {*.meta$* *stage\[0\]$*}
}

proc scan_loop {stripe} {
  set half [expr {[llength $stripe] / 2}]
  set lower [lsort -integer -index 0 [lrange $stripe 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 0 [lrange $stripe $half end]]
  return [lmap entry [concat $upper $lower] {lindex $entry 2}]
}

proc scan_port_count {block base} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[regexp "^${base}(\\\[\\d+\\\])?\$" [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

proc scan_port_name {base chains index} {
  return [expr {$chains == 1 ? $base : "${base}\[$index\]"}]
}

proc scan_bit_net {block base chains index} {
  set bterm [$block findBTerm [scan_port_name $base $chains $index]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# The RTL drives scan_out from a tie cell, which is cut off here.
proc scan_drive_port {block chains index net} {
  set bterm [$block findBTerm [scan_port_name scan_out $chains $index]]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
        break
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    } elseif {[$old getName] eq [$bterm getName]} {
      # A constant net that also feeds other pins keeps the port's name after
      # the cut, and a netlist reader then takes it for the port itself.
      $old rename "scan_tie_$index"
    }
  }

  # Port buffer
  # The flow buffered the ports before the chains existed, so each scan
  # output gets its buffer here, placed at its pin and legalized later.
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block [$bterm getName]]
  if {$buffer eq "NULL" || $port_net eq "NULL"} {
    error "scan stitch: no buffer for [$bterm getName]"
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  lassign [$bterm getFirstPinLocation] placed x y
  if {$placed} {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

proc scan_is_sync {member patterns} {
  if {[llength $member] != 1} {
    return 0
  }
  set name [string map {\\ {}} [$member getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Members are flops, or {slice bit} pairs for a slice chain. A synchronizer's
# first stage that a slice chain follows moves to just ahead of the next flop
# that is no first stage, or ahead of the one before it if none follows.
proc scan_sync_before_flop {members patterns} {
  for {set i 0} {$i < [llength $members] - 1} {incr i} {
    set member [lindex $members $i]
    if {![scan_is_sync $member $patterns] || [llength [lindex $members [expr {$i + 1}]]] == 1} {
      continue
    }
    set rest [lreplace $members $i $i]
    set target -1
    for {set j $i} {$j < [llength $rest]} {incr j} {
      set next [lindex $rest $j]
      if {[llength $next] == 1 && ![scan_is_sync $next $patterns]} {
        set target $j
        break
      }
    }
    if {$target < 0} {
      for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
        set next [lindex $rest $j]
        if {[llength $next] == 1 && ![scan_is_sync $next $patterns]} {
          set target $j
          break
        }
      }
    }
    if {$target < 0} {
      error "scan stitch: no flop to follow [$member getName]"
    }
    set members [linsert $rest $target $member]
  }
  return $members
}

proc scan_avoid_sync_end {members patterns} {
  for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
    set name [string map {\\ {}} [[lindex $members $i] getName]]
    set is_sync 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set is_sync 1
      }
    }
    if {!$is_sync} {
      break
    }
  }
  if {$i < 0} {
    error "scan stitch: a chain holds only synchronizer first stages"
  }
  set last [expr {[llength $members] - 1}]
  if {$i == $last} {
    return $members
  }
  set tail [lindex $members $i]
  return [concat [lreplace $members $i $i] [list $tail]]
}

# Port or instance at the root of a flop's clock, through buffers and gates
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* {set net [[$driver findITerm CLK] getNet]}
      BUF* - INV* - HB* {set net [[$driver findITerm A] getNet]}
      default {return [$driver getName]}
    }
  }
  return ""
}

# Hooks a block pin into a chain in place of its tie
proc scan_connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
