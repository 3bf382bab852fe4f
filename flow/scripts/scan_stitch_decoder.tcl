# Decoder scan stitch by location, run after global placement

# Chains are per clock domain. The last scan_in bit carries the AXI chain,
# on flops clocked from axi_aclk. The other bits carry the core chains, which
# run from their scan_in pin on the north edge to their scan_out pin on the
# south edge. Half of them serve the west column and half the east. Each
# takes, row by row from the north, its share of the spine's core flops in
# that row's band, north to south, and its share of that row's slice chains
# at the height of their pins. No core chain may end on a synchronizer.
source [file join [file dirname [info script]] scan_chains.tcl]

proc scan_stitch_decoder {} {
  set block [ord::get_db_block]
  set axi_clock axi_aclk

  # slices by row and column
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "qldpc_slice"} {
      regexp {(\d+)$} [$inst getName] -> index
      dict set slices $index $inst
    }
  }
  set rows [expr {[dict size $slices] / 2}]
  set slice_chains 0
  foreach iterm [[dict get $slices 0] getITerms] {
    if {[string match {scan_in*} [[$iterm getMTerm] getName]]} {
      incr slice_chains
    }
  }
  set row_y {}
  for {set row 0} {$row < $rows} {incr row} {
    set box [[dict get $slices [expr {2 * $row}]] getBBox]
    lappend row_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  set chains [scan_port_count $block scan_in]
  set core_chains [expr {$chains - 1}]
  set column_chains [expr {$core_chains / 2}]
  if {$rows * $slice_chains % $column_chains != 0} {
    error "scan stitch: $rows x $slice_chains slice chains do not share out over $column_chains"
  }

  # slice chains dealt out in turn, so that each core chain goes north to south
  set segments [dict create]
  for {set column 0} {$column < 2} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      for {set bit 0} {$bit < $slice_chains} {incr bit} {
        set turn [expr {$row * $slice_chains + $bit}]
        set chain [expr {$column * $column_chains + $turn % $column_chains}]
        dict lappend segments "$chain $row" [list [dict get $slices [expr {2 * $row + $column}]] $bit]
      }
    }
  }

  # scan flops by domain, core flops by the row band nearest to them
  set bands [dict create]
  set axi {}
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set root [scan_clock_root $inst]
    dict incr roots $root
    if {$root eq $axi_clock} {
      lappend axi [list $x $y $inst]
      continue
    }
    set band 0
    for {set row 1} {$row < $rows} {incr row} {
      if {abs($y - [lindex $row_y $row]) < abs($y - [lindex $row_y $band])} {
        set band $row
      }
    }
    dict lappend bands $band [list $x $y $inst]
  }

  # core chains
  set count 0
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set previous [scan_bit_net $block scan_in $chains $chain]
    set last_flop ""
    set chain_members {}
    for {set row 0} {$row < $rows} {incr row} {
      set band [expr {[dict exists $bands $row] ? [dict get $bands $row] : {}}]
      set band [lsort -integer -index 0 $band]
      set first [expr {$chain * [llength $band] / $core_chains}]
      set last [expr {($chain + 1) * [llength $band] / $core_chains - 1}]

      # The slice chains join where their pins lie, so that the wires into and
      # out of a slice stay short. A slice chain entered after the band's
      # flops would leave its scan_out pin up to a row away from the next
      # flop (decoder-57: 450.7 ps outside the slice against 444.42).
      set stops {}
      foreach segment [expr {[dict exists $segments "$chain $row"] ? [dict get $segments "$chain $row"] : {}}] {
        lassign $segment slice bit
        lassign [[$slice findITerm "scan_in\[$bit\]"] getAvgXY] found x y
        lappend stops [list $y $segment]
      }
      set stops [lsort -integer -decreasing -index 0 $stops]
      set members {}
      foreach entry [lsort -integer -decreasing -index 1 [lrange $band $first $last]] {
        while {[llength $stops] && [lindex $stops 0 0] > [lindex $entry 1]} {
          lappend members [lindex $stops 0 1]
          set stops [lrange $stops 1 end]
        }
        lappend members [lindex $entry 2]
      }
      foreach stop $stops {
        lappend members [lindex $stop 1]
      }
      lappend chain_members {*}$members
    }

    # A slice's scan_in is a pin of a hardened block, which the crossing
    # check can't see is read only in shift. A synchronizer's first stage
    # followed by one would feed a second load, so it moves to just ahead of
    # the next flop of the chain.
    set chain_members [scan_sync_before_flop $chain_members [scan_sync_patterns]]

    foreach member $chain_members {
      if {[llength $member] == 1} {
        [$member findITerm SI] connect $previous
        set previous [scan_output_net $block $member]
        set last_flop [$member getName]
        incr count
        continue
      }
      lassign $member slice bit
      scan_connect_pin [$slice findITerm "scan_in\[$bit\]"] $previous
      set output [$slice findITerm "scan_out\[$bit\]"]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$slice getName]_out_$bit"]
        $output connect $previous
      }
      set last_flop ""
    }
    foreach pattern [scan_sync_patterns] {
      if {$last_flop ne "" && [string match $pattern $last_flop]} {
        error "scan stitch: core chain $chain ends on $last_flop, a synchronizer's first stage"
      }
    }
    scan_drive_port $block $chains $chain $previous
  }

  # AXI chain
  set members [scan_loop [lsort -integer -index 1 $axi]]
  set members [scan_avoid_sync_end $members [scan_sync_patterns]]
  set previous [scan_bit_net $block scan_in $chains $core_chains]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $block $inst]
  }
  scan_drive_port $block $chains $core_chains $previous

  puts "scan stitch: flops by clock root: $roots"
  puts "scan stitch: $count core flops and [dict size $slices] x $slice_chains slice chains\
in $core_chains chains, [llength $axi] AXI flops in one"
}

scan_stitch_decoder
