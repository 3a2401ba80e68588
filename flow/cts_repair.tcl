source $::env(FLOW_SCRIPTS)/clock_util.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl
source $::env(FLOW_SCRIPTS)/hold_classes.tcl

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival, which is known only now,
# so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

# The memories have only a typical view. At FF it bounds their hold, at SS the
# margin is checked after repair.
set_clock_uncertainty -hold [expr { 8 + $::env(MEMORY_HOLD_MARGIN_FAST) }] [clock_macro_pins]

# SCAN ORDER
estimate_parasitics -placement
scan_restitch_by_leaf $::env(SCAN_CHAINS)

# REPAIR
estimate_parasitics -placement
hold_classes "before repair" $::env(HOLD_SLACK_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
hold_classes "after repair" $::env(HOLD_SLACK_MARGIN)
clock_memory_margin_check slow $::env(MEMORY_HOLD_MARGIN_SLOW) $::env(MEMORY_HOLD_MARGIN_FAST)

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
