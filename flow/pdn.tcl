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
# The M8/M9 mesh over it is wide and fed from its own M9 pins.
set m5_pitch 10.8
set m6_pitch 10.8
set mesh_pitch 21.6

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins run on M4; the core's M5 straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_64x256} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
