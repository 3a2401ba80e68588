# SUPPLY CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH
# M8 and M9 carry power only and are fed from the M9 pins. Each M6 strap sits
# under the M8 strap of its own net, so that a short M7 piece joins the two
# with no run along M7. The M5 straps stand 5.4 um apart, with one pair just
# inside the rows west of the buffer macros, where the macros' halo cuts the
# core's straps and the rails ran 11 um to the nearest one.
set m5_pitch 5.4
set m5_offset 5.04
set m6_pitch 10.8
set m7_pitch 10.8
set mesh_pitch 10.8
set m8_offset 1.513
# M8 and M9 straps of 1.6 um need 1.0 um between them by the LEF's spacing table.
set mesh_width 1.6
set mesh_spacing 1.0
set m6_width 0.288
set m6_offset [expr { $m8_offset + ($mesh_width - $m6_width) / 2 }]
set m6_spacing [expr { $mesh_width + $mesh_spacing - $m6_width }]

# SHORT M7 STRAPS
# M7 carries signals, so its straps only bridge M6 to M8. Temporary M7
# obstructions between the junction bands cut the straps into short pieces;
# pdn_done.tcl removes them. The bands stop at the macros' halos, where the
# macro grid's M7 straps run the whole height.
set block [ord::get_db_block]
set core [$block getCoreArea]
set m7 [[[ord::get_db] getTech] findLayer M7]
set halo [ord::microns_to_dbu 1.0]
set macro_spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } { continue }
  set box [$inst getBBox]
  lappend macro_spans [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
}
set ::m7_bands {}
set junction_low [ord::microns_to_dbu [expr { $m8_offset - 0.3 }]]
set junction_high [ord::microns_to_dbu [expr { $m8_offset + 2 * $mesh_width + $mesh_spacing + 0.3 }]]
set pitch [ord::microns_to_dbu $mesh_pitch]
for { set y [$core yMin] } { $y < [$core yMax] } { incr y $pitch } {
  set bottom [expr { $y + $junction_high }]
  set top [expr { min($y + $pitch + $junction_low, [$core yMax]) }]
  set cuts {}
  foreach span $macro_spans {
    lassign $span x0 y0 x1 y1
    if { $y1 > $bottom && $y0 < $top } { lappend cuts [list $x0 $x1] }
  }
  set x [$core xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if { $x0 > $x } { lappend ::m7_bands [odb::dbObstruction_create $block $m7 $x $bottom $x0 $top] }
    set x [expr { max($x, $x1) }]
  }
  if { $x < [$core xMax] } { lappend ::m7_bands [odb::dbObstruction_create $block $m7 $x $bottom [$core xMax] $top] }
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
# one pair more at the west edge, whose rows reach 5 um past the first strap
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 170.0 -offset 0.2
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins run on M4. Each macro gets M5 straps of its own every
# 2.16 um, kept 1 um off its pin edge, and M6 and M7 straps over it that reach
# the M8 mesh at every crossing, because the buffer macros draw a third of the
# block's current on a tenth of its area.
define_pdn_grid -name stores -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid stores -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid stores -layers {M4 M5}
add_pdn_connect -grid stores -layers {M5 M6}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.2 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}
