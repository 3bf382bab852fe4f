# Scan flop swap, run after the floorplan

# DFFHQN and SDFH both drive QN only, so the function keeps its polarity and
# only the shift path inverts. The database cannot swap masters with extra
# pins, so each flop is rebuilt under its own name with the same nets.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [scan_port_net $block scan_en]
  set swapped 0
  set refused {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge inverted size vt]} {
      continue
    }
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$inverted eq "" || $twin eq "NULL"} {
      lappend refused "[$inst getName] ($master)"
      continue
    }
    set name [$inst getName]
    set module [$inst getModule]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
      $module addInst $scan_inst
    }
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }

  # clock gates whose test enable the RTL tied low
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_enable [$inst findITerm SE]
    if {[tied_constant [$test_enable getNet]]} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr gates
    }
  }

  puts "scan swap: $swapped flops swapped, $gates clock gates joined to scan_en"
  if {[llength $refused] > 0} {
    puts "scan swap: [llength $refused] flops have no scan twin, for example [lrange $refused 0 4]"
    error "scan swap: flops without a scan twin"
  }
}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: port $port missing or unconnected"
  }
  return [$bterm getNet]
}

proc tied_constant {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

scan_swap
