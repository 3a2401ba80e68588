# SUPPLY CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PITCH
# Estimated power at SS and 1.0625 GHz: about 50 mW of logic (45,000 cells,
# 7,000 flops and their clock tree) and 8.4 mW of macros, so 60 mW or 95 mA
# at 0.63 V. The limit is 2% per rail, 12.6 mV, of which the rails get 3 mV.
# The M1 and M2 rails in parallel have 28 ohm/um, and each VDD rail feeds one
# row pitch of 0.54 um, so a 170 um wide core draws j = 2.3 uA per um of rail.
# Fed from both sides, a rail drops j * R * p^2 / 8, which stays under 3 mV up
# to p = 19 um. We take 10.8 um for the M5 straps (1 mV). Each M5 strap then
# carries 47 uA/um over 3.9 ohm/um; M6 straps at 10.8 um hold that to 2.6 mV.
# The M8/M9 mesh over it is fed from its own M9 pins, and M6 joins it through
# short M7 straps. M7 to M9 have 0.4 ohm a square, so a 0.544 um M7 piece of
# 2.4 um is 1.8 ohm. With a junction every 21.6 um each carried up to 8 mA,
# and the block dropped 6.3% at 43 mW. A junction every 10.8 um each way, at
# every M6 pair, carries a quarter of that.
set m5_pitch 10.8
set m6_pitch 10.8
set mesh_pitch 10.8
set m6_offset 0.513
set m8_offset [expr { $m6_offset + 1.0 }]
# M8 and M9 straps of 1.6 um need 1.0 um between them by the LEF's spacing table.
set mesh_width 1.6
set mesh_spacing 1.0

# SHORT M7 STRAPS
# M7 carries signals, so its straps only bridge M6 to M8. Temporary M7
# obstructions between the junctions cut the straps into short pieces that
# span one M6 pair and the M8 pair above it; pdn_done.tcl removes them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set m7 [[[ord::get_db] getTech] findLayer M7]
set ::m7_bands {}
set junction_low [ord::microns_to_dbu [expr { $m6_offset - 0.3 }]]
set junction_high [ord::microns_to_dbu [expr { $m8_offset + 2 * $mesh_width + $mesh_spacing + 0.3 }]]
set pitch [ord::microns_to_dbu $mesh_pitch]
for { set y [$core yMin] } { $y < [$core yMax] } { incr y $pitch } {
  set top [expr { min($y + $pitch + $junction_low, [$core yMax]) }]
  lappend ::m7_bands [odb::dbObstruction_create $block $m7 [$core xMin] [expr { $y + $junction_high }] [$core xMax] $top]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch $mesh_pitch -offset 2.0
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
# The macros' supply pins run on M4. The core's M5 straps, 10.8 um apart, miss
# the 8.4 um wide buffer macros, which then hang on one strap each. Each macro
# gets M5 straps of its own every 2.16 um, joined to its M4 pins and to the
# core's M6 straps, and kept 1 um off its pin edge.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_64x256} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
