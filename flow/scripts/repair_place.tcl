# Setup repair on the legalized placement

# The flow repairs only slew and load before the clock tree, so setup is
# repaired here against the SDC's derates and uncertainty. The SLVT share is
# checked afterwards, because the repair itself knows no bound on it.
# The detailed placement step sets no dont-use list of its own, and without
# one the repair picked the platform's barred xp5 cells.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -verbose

detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "repair: %d of %d cells SLVT (%.1f%%)" $slvt $cells $share]
if {$share > $::env(SLVT_LIMIT_PERCENT)} {
  error [format "repair: SLVT share %.1f%% over the limit of %s%%" $share $::env(SLVT_LIMIT_PERCENT)]
}
report_worst_slack -max -digits 1
report_tns -digits 1
