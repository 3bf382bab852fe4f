# Decoder power grid: M7/M8/M9 mesh over the slices, VDDA and VSSA alone over the PLL

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern .* -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern .* -pin_pattern {^VSSA$} -ground
global_connect

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The core mesh must stay off the PLL. Obstructions on M8 and M9 keep
# pdngen out, and pdn_decoder_post.tcl takes them away again.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$keepout eq ""} {
  error "pdn: the PLL keep-out obstruction is missing"
}
foreach layer {M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# M7 pairs over the slices' feed points
# A slice's supply current enters the top's grid at the middle of each of
# its M6 pins, so a VDD and VSS pair of M7 straps is centred on the middle
# of both columns of slices. The pitch divides the distance between the two
# columns into whole pairs close to 10.8 um. pdngen centres the first strap
# at the core's edge plus the offset, and the second 1.088 um further on.
set dbu [$tech getDbUnitsPerMicron]
set slice_middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qldpc_slice"} {
    set box [$inst getBBox]
    lappend slice_middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set slice_middles [lsort -real -unique $slice_middles]
if {[llength $slice_middles] != 2} {
  error "pdn: slices stand in [llength $slice_middles] columns, not 2"
}
lassign $slice_middles west_middle east_middle
set m7_pairs [expr {round(($east_middle - $west_middle) / 10.8)}]
set m7_pitch [format %.3f [expr {($east_middle - $west_middle) / $m7_pairs}]]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_offset [format %.3f [expr {fmod($west_middle - 0.544 - $core_x, $m7_pitch)}]]
puts "pdn: M7 pairs at a pitch of $m7_pitch um, offset $m7_offset um, centred at $west_middle and $east_middle um"

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and the mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells qldpc_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
