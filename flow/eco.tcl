source $::env(FLOW_SCRIPTS)/clock_util.tcl
source $::env(FLOW_SCRIPTS)/port_cells.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set rules $platform/rcx_patterns.rules

# LIBRARIES AND DATABASE
# Setup is judged at SS and hold at FF, in one session with both corners, in
# the mode whose constraints ECO_SDC names.
define_corners slow fast
foreach { corner tag } { slow SS fast FF } {
  foreach vt { LVT RVT SLVT } {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
      read_liberty -corner $corner $file
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}
read_db $::env(ODB_IN)
source $platform/setRC.tcl
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -hold [expr { 8 + $::env(MEMORY_HOLD_MARGIN_FAST) }] [clock_macro_pins]
set_dont_use $::env(DONT_USE_CELLS)

# MARGINS
# The sign-off command picks its own reference register for each port budget,
# one corner at a time, and reads input slews a little differently: on a scan
# input its hold slack at FF came out 5.5 ps below the ECO's (-2.3 against
# +3.2 ps). An endpoint within a margin of zero is mended, in ps.
set setup_margin 5
set hold_margin 10

# The timer takes the extraction only through write_spef and read_spef, and
# takes it for each corner that read_spef names.
proc extract_for_timing { } {
  extract_parasitics -ext_model_file $::rules
  set spef [file rootname $::env(ODB_OUT)].spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc eco_figures { stage } {
  extract_for_timing
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "ECO %-7s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew %d, capacitance %d" \
    $stage [expr { $setup * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e12 }] \
    [expr { $hold * 1e12 }] $slews $caps]
  return [expr { $setup < $::setup_margin * 1e-12 || $hold < $::hold_margin * 1e-12 || $slews > 0 || $caps > 0 }]
}

# BEFORE
if { ![eco_figures before] } {
  puts "ECO nothing to mend"
  clock_memory_margin_check slow $::env(MEMORY_HOLD_MARGIN_SLOW) $::env(MEMORY_HOLD_MARGIN_FAST)
  write_db $::env(ODB_OUT)
  exit
}

# EDIT
# Fillers go first, to give the new cells room. Cells that stand now are
# locked, so the legalizer moves only the new and resized ones, and only nets
# that touch those lose their wires. Repairs use the extracted parasitics,
# which the timer reads from a SPEF: without that the figures and repairs went
# by estimates from the placement, and a scan input missed hold at sign-off by
# 2.3 ps after the ECO had read it as met.
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
extract_for_timing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# A buffer that repair puts on a data port's net goes next to its pin, as in
# the tree stage.
port_cells_home $::env(PORT_CELL_DISTANCE)
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] } { $inst setPlacementStatus PLACED }
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } { dict set touched [$net getName] $net }
  }
}
dict for { name net } $touched {
  if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
}
puts "ECO [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ODB_OUT)]_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# AFTER
port_cells_check $::env(PORT_CELL_DISTANCE)
eco_figures after
clock_memory_margin_check slow $::env(MEMORY_HOLD_MARGIN_SLOW) $::env(MEMORY_HOLD_MARGIN_FAST)
write_db $::env(ODB_OUT)
