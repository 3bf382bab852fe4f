# Clock tree settings, run before the tree is built

# The platform estimates clock wires at about 51 ohm/um, while the tree runs
# on M5 at 19.
set_wire_rc -clock -layer M5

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
