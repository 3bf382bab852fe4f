# Memories onto the register tree, then setup and hold repair

# Root of a clock net through the tree's buffers and inverters: the number of
# inversions up to the clk port, or -1 behind a clock gate or anything else.
proc tree_inversions {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk" ? $inversions : -1}]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return -1
    }
    switch -glob [[$driver getMaster] getName] {
      BUF* - HB* {}
      INV* {incr inversions}
      default {return -1}
    }
    set net [[$driver findITerm A] getNet]
  }
  return -1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
if {[llength $::memory_clock_pins] > 0} {
  # Leaf nets of the free-running tree behind a buffer, with the clock pins they reach
  set inversions [dict create]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set name [$net getName]
    if {![dict exists $inversions $name]} {
      dict set inversions $name [tree_inversions $net]
    }
    if {[dict get $inversions $name] == 0 && [string match BUF* [[[net_driver $net] getMaster] getName]]} {
      dict lappend leaves $name [pin_center $iterm]
    }
  }
  if {[dict size $leaves] == 0} {
    error "cts: no leaf net of the clock tree found"
  }

  # Each memory gets a clock buffer of its own beside its clock pins, fed from
  # the net above the leaf whose registers lie nearest, so that it is clocked
  # with them. A memory clock pin loads 25 fF, as much as 40 registers, and on
  # the leaf net itself it slowed the clock of every register there (up to
  # 280 ps of slew).
  set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
  if {$buffer_master eq "NULL"} {
    error "cts: no cell $::env(MEMORY_CLOCK_BUFFER)"
  }
  set memories [dict create]
  foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name
    dict lappend memories $inst_name $pin_name
  }
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  dict for {inst_name pin_names} $memories {
    set inst [$block findInst $inst_name]
    set x 0
    set y 0
    foreach pin_name $pin_names {
      lassign [pin_center [$inst findITerm $pin_name]] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $pin_names]}]
    set y [expr {$y / [llength $pin_names]}]

    set best ""
    set best_distance 0
    dict for {name points} $leaves {
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
    }

    set suffix [string map {. _} $inst_name]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$suffix]
    set net [odb::dbNet_create $block clknet_memory_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[[net_driver [$block findNet $best]] findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s fed from %s, %.1f um from its nearest register" $inst_name $best \
      [expr {$best_distance / $microns}]]
  }
  utl::info FLW 41 "cts: [dict size $memories] memories on the register tree"
  detailed_placement
}

# Port budgets count from the mean clock arrival of the built tree, so the
# SDC is read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)

# The memories need about 50 ps of hold on every input at every corner, some
# five buffers a pin, which is more than the repair's default cap of 20% of
# the instances.
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40

# After the hold repair some scan_en and clock gate enable branches saw up
# to 520 ps of slew, so slew and load are repaired again.
repair_design_helper
detailed_placement
utl::info FLW 42 "cts: placement violations [check_placement -verbose]."
estimate_parasitics -placement

# SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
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
puts [format "cts: %d of %d cells SLVT (%.1f%%)" $slvt $cells $share]
if {$share > $::env(SLVT_LIMIT_PERCENT)} {
  error [format "cts: SLVT share %.1f%% over the limit of %s%%" $share $::env(SLVT_LIMIT_PERCENT)]
}
