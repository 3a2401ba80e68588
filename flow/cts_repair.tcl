source $::env(FLOW_SCRIPTS)/clock_util.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl
source $::env(FLOW_SCRIPTS)/hold_classes.tcl
source $::env(FLOW_SCRIPTS)/port_cells.tcl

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

# SCAN HOPS
# The new order jumps from leaf to leaf, and each SI pin now hangs straight on
# the QN net of the flop ahead of it, which also drives functional logic. A hop
# longer than SCAN_HOP_LENGTH gets a buffer beside that flop, so the long wire
# loads the buffer instead of the functional path.
set block [ord::get_db_block]
set hops {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
  set net [[$inst findITerm SI] getNet]
  if { $net eq "NULL" } { continue }
  set driver [$net getFirstDriverInst]
  if { $driver eq "NULL" || ![clock_is_register $driver] } { continue }
  lassign [clock_location $driver] x y
  lassign [clock_location $inst] load_x load_y
  if { abs($x - $load_x) + abs($y - $load_y) > $::env(SCAN_HOP_LENGTH) } { lappend hops [list $inst $x $y] }
}
foreach hop $hops {
  lassign $hop inst x y
  insert_buffer -buffer_cell $::env(SCAN_HOP_CELL) -load_pins [get_pins [$inst getName]/SI] \
    -location [list $x $y] -buffer_name scan_hop -net_name scan_hop
}
utl::info FLW 912 "Scan hops over $::env(SCAN_HOP_LENGTH) um: [llength $hops] buffers"

# REPAIR
# The port cells are drawn to their pins after repair, twice, since
# legalizing the first draw leaves a few just outside. Drawn before it, they
# left long wires behind the output buffers, the setup pass rebuilt the
# buffering of the whole block, and the global-route repair then turned 2,400
# cells of the adder trees to SLVT.
estimate_parasitics -placement
hold_classes "before repair" $::env(HOLD_SLACK_MARGIN)
repair_timing_helper
port_cells_home $::env(PORT_CELL_DISTANCE)
detailed_placement
port_cells_home $::env(PORT_CELL_DISTANCE)
detailed_placement
port_cells_check $::env(PORT_CELL_DISTANCE)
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
