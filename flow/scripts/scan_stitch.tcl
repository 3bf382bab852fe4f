# Scan stitch by location, run after global placement

# Flops are cut by height into as many stripes as scan_in has bits. Each
# chain starts at the pin edge, runs west along the upper half of its stripe
# and comes back along the lower half, so both ends lie near its pins. A
# chain never ends on the first stage of a synchronizer, because the
# crossing check would see the shift path.
source [file join [file dirname [info script]] scan_chains.tcl]

proc scan_stitch {} {
  set block [ord::get_db_block]
  set sync_pattern [scan_sync_patterns]

  # scan flops by height
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 1 $flops]

  set chains [scan_port_count $block scan_in]
  if {$chains == 0 || [llength $flops] < $chains} {
    error "scan stitch: [llength $flops] flops for $chains chains"
  }
  if {[scan_port_count $block scan_out] != $chains} {
    error "scan stitch: scan_in and scan_out differ in width"
  }

  set total [llength $flops]
  set first 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [scan_loop [lrange $flops $first $last]]
    set members [scan_avoid_sync_end $members $sync_pattern]

    set previous [scan_bit_net $block scan_in $chains $chain]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $block $inst]
    }
    scan_drive_port $block $chains $chain $previous
    lappend lengths [llength $members]
    set first [expr {$last + 1}]
  }
  puts "scan stitch: $total flops in $chains chains of [tcl::mathfunc::min {*}$lengths]\
to [tcl::mathfunc::max {*}$lengths]"
}

scan_stitch
