source $::env(FLOW_SCRIPTS)/clock_util.tcl

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival, which is known only now,
# so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

# The memories have only a typical view and their pins sit in one column, so
# hold into them is repaired with a margin of its own on top of the flow's.
set_clock_uncertainty -hold [expr { 8 + $::env(MEMORY_HOLD_MARGIN) }] [clock_macro_pins]

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# THRESHOLD SHARE
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } { continue }
  incr cells
  if { [string match *_SL [$master getName]] } { incr slvt }
}
utl::info FLW 940 [format "SLVT share %.1f%% (%d of %d cells)" [expr { 100.0 * $slvt / $cells }] $slvt $cells]
