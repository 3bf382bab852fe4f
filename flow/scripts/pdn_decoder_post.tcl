# Decoder power grid, after pdngen: PLL keep-out freed on M8 and M9, PLL supply bumps

set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M8 M9}} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "core_pll"} {
    set pll $inst
  }
}

# VDDA and VSSA: one bump each, on the PLL's own M9 pins
foreach net_name {VDDA VSSA} type {POWER GROUND} {
  set net [$block findNet $net_name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType $type
  $bterm setSpecial
  lassign [$pll getLocation] origin_x origin_y
  if {[$pll getOrient] ne "R0"} {
    error "pdn: the PLL bumps assume R0"
  }
  foreach mpin [[[$pll getMaster] findMTerm $net_name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "M9"} {
        continue
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$geometry getTechLayer] \
        [expr {$origin_x + [$geometry xMin]}] [expr {$origin_y + [$geometry yMin]}] \
        [expr {$origin_x + [$geometry xMax]}] [expr {$origin_y + [$geometry yMax]}]
      $bpin setPlacementStatus FIRM
      break
    }
    break
  }
}
