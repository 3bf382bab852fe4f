# Clock tree settings, run before the tree is built

# The platform estimates clock wires at about 51 ohm/um, while the tree runs
# on M5 at 19.
set_wire_rc -clock -layer M5

# Test clock mux
# Every register of the core clock is reached through the test clock mux,
# which the RTL instantiates as an RVT AO22. Flat timing read 34.7 ps on it
# at the slow corner (decoder-50), so it is moved to SLVT before the tree is
# balanced around it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *_clock_mux.u_mux [$inst getName]] && [string match *_ASAP7_75t_R [$master getName]]} {
    set name [regsub {_R$} [$master getName] _SL]
    set fast [[ord::get_db] findMaster $name]
    if {$fast eq "NULL"} {
      error "cts: no cell $name for [$inst getName]"
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $fast
    $inst setDoNotTouch $keep
    utl::info FLW 43 "cts: [$inst getName] is now $name"
  }
}

# The tree builder puts the memories on a macro tree of their own, which
# clocks them apart from the registers that launch into them and capture
# their data. Their clock pins are cut off here and hung on the register
# tree by cts_repair.tcl.
# A level without memories (the decoder, whose slices are balanced by their
# own insertion delay) sets no MEMORY_CLOCK_BUFFER and keeps every pin.
set ::memory_clock_pins {}
if {[info exists ::env(MEMORY_CLOCK_BUFFER)]} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk] getNet]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
  if {[llength $::memory_clock_pins] == 0} {
    error "cts: no memory clock pin on [$clock_net getName]"
  }
  utl::info FLW 40 "cts: [llength $::memory_clock_pins] memory clock pins taken off the clock net"
}
