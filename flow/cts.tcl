source $::env(FLOW_SCRIPTS)/clock_util.tcl

# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and
# above, at about 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set branch_cell $::env(CLOCK_BRANCH_CELL)
set gates { fast half quarter }

# CORNER BY THE KEEP-OUT
# The root pin stands just west of the keep-out on the south edge, and the
# three divider gates go in a row beside it, so each trunk starts there.
set root_pin [$block findBTerm clk_fast]
set corner_x [expr { [ord::dbu_to_microns [[$root_pin getBBox] xMin]] - 2.0 }]
set corner_y [expr { [ord::dbu_to_microns [[$block getCoreArea] yMin]] + 0.6 }]
set index 0
foreach gate $gates {
  set cell [$block findInst u_clocks.u_gate_$gate.u_cell]
  clock_move $cell [expr { $corner_x - 1.2 * $index }] $corner_y
  incr index
}

# CLOCK GATES
# Every gate, the dividers and the functional ones alike, becomes the same
# stronger cell, since each drives the root of a tree. The three divider gates
# then stay one cell in one place, as the clock plan has them.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [$block getInsts] {
  if { [clock_is_gate $inst] } { $inst swapMaster $gate_master }
}

# ROOT REGISTERS
# The divider counter and the reset registers run on the root ahead of the
# gates. They get a branch of their own, delayed below to the array mean, so
# the reset and counter paths into the array see no skew.
set root_net [$root_pin getNet]
set root_pins {}
set root_registers {}
foreach iterm [$root_net getITerms] {
  if { [clock_is_register [$iterm getInst]] } {
    lappend root_registers [$iterm getInst]
    lappend root_pins [get_pins [[$iterm getInst] getName]/CLK]
  }
}
set root_branch [insert_buffer -buffer_cell $branch_cell -load_pins $root_pins \
  -location [clock_centroid $root_registers] -buffer_name clk_root_registers -net_name clk_root_registers]
set root_branch [$block findInst [get_full_name $root_branch]]

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well
# before the registers. Their pins are taken off now and hung on the register
# tree once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match -nocase *clk [[$iterm getMTerm] getName]] } { continue }
    lappend macro_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# ARRAY CENTRE
# Mean place of the registers of the three synchronous clocks.
set divided {}
foreach gate $gates {
  lappend divided [[[$block findInst u_clocks.u_gate_$gate.u_cell] findITerm GCLK] getNet]
}
lassign [clock_centroid [clock_registers $divided]] centre_x centre_y
utl::info FLW 930 [format "Array centre %.1f %.1f" $centre_x $centre_y]

# TRUNKS
# Each divided clock runs from a strong buffer at the corner to one at the
# centre, the three side by side. The trunk nets take a wide rule on M6 and M7.
create_ndr -name CLOCK_TRUNK -width { M6:M7 *2 } -spacing { M6:M7 *2 }
set trunk_ends {}
set taps {}
set index 0
foreach gate $gates net $divided {
  set offset [expr { 1.2 * ($index - 1) }]
  set points [list \
    [list [expr { $corner_x - 1.2 * $index }] [expr { $corner_y + 1.0 }]] \
    [list [expr { $centre_x + $offset }] [expr { $centre_y + $offset }]]]
  set start [clock_buffer_after $net $trunk_cell [lindex $points 0] clk_${gate}_trunk]
  set trunk_net [[$start getFirstOutput] getNet]
  set end [clock_buffer_after $trunk_net $trunk_cell [lindex $points 1] clk_${gate}_trunk]
  assign_ndr -ndr CLOCK_TRUNK -net [$trunk_net getName]
  dict set trunk_ends $gate $end
  dict set taps $gate [[$end getFirstOutput] getNet]
  incr index
}

# PORT REGISTER BRANCHES
# The north and east port registers get branches of their own, taken off the
# fast trunk at the corner, which lies nearer to them than the centre does.
# The output registers are delayed below to the array mean. The input registers
# stay up to two tolerances ahead of the mean of every clk_fast register, from
# which the port budgets count, because an input may change right after that
# mean and must not reach them within their hold time.
set fast_tap [dict get $taps fast]
set trunk_net [[[dict get $trunk_ends fast] findITerm A] getNet]
set branches {}
foreach { name direction location } [list \
    ports OUTPUT [list $corner_x [expr { $corner_y + 3.0 }]] \
    inputs INPUT [list [expr { $corner_x - 2.0 }] [expr { $corner_y + 3.0 }]]] {
  set pins {}
  foreach inst [clock_port_registers { mac_* tap_* } $direction] {
    set pin [$inst findITerm CLK]
    if { [$pin getNet] eq $fast_tap } { lappend pins [get_pins [$inst getName]/CLK] }
  }
  set branch [insert_buffer -buffer_cell $branch_cell -load_pins $pins \
    -location $location -buffer_name clk_fast_$name -net_name clk_fast_$name]
  set branch [$block findInst [get_full_name $branch]]
  [$branch findITerm A] disconnect
  [$branch findITerm A] connect $trunk_net
  dict set taps $name [[$branch getFirstOutput] getNet]
  dict set branches $name [list $branch $pins]
  utl::info FLW 931 "Port register branch $name: [llength $pins] registers"
}

# CAPTURE CLOCK
# The clock mux goes beside the clk_cap pin on the west edge, so clk_cap has
# its own short tree there. Its clk_fast input serves scan shift alone; that
# long wire gets two buffers of its own.
set mux [$block findInst u_clocks.u_cap_mux.u_cell]
set cap_pin [$block findBTerm clk_cap]
set cap_y [ord::dbu_to_microns [[$cap_pin getBBox] yMin]]
clock_move $mux [expr { [ord::dbu_to_microns [[$block getCoreArea] xMin]] + 1.0 }] $cap_y
set shift [insert_buffer -buffer_cell $branch_cell -load_pins [get_pins u_clocks.u_cap_mux.u_cell/B1] \
  -location [list [expr { $corner_x - 6.0 }] [expr { $corner_y + 2.0 }]] -buffer_name clk_shift -net_name clk_shift]
set shift [$block findInst [get_full_name $shift]]
clock_buffer_after [[$shift getFirstOutput] getNet] $branch_cell [list [expr { $corner_x / 2 }] [expr { $cap_y + 2.0 }]] clk_shift
dict set taps cap [[$mux findITerm Y] getNet]

# TREES
# Nets behind the functional clock gates get their trees first, so that the
# trees above them count the time behind each gate when they are balanced.
set gated_nets {}
foreach inst [$block getInsts] {
  if { ![clock_is_gate $inst] || [string match u_clocks.* [$inst getName]] } { continue }
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -clk_nets $gated_nets \
  -buf_list $::env(CLOCK_TREE_CELLS) -max_skew $::env(CLOCK_MAX_SKEW) -apply_ndr none
clock_tree_synthesis -clk_nets [lmap net [dict values $taps] { $net getName }] \
  -buf_list $::env(CLOCK_TREE_CELLS) -max_skew $::env(CLOCK_MAX_SKEW) -apply_ndr none

# MACROS ON THE REGISTER TREE
# A macro clock pin loads as much as 60 register pins. Each gets a buffer of
# its own beside it, driven from MACRO_CLOCK_LEVELS repeater levels above the
# nearest register leaf: one clocks it as the leaf's registers are, two clocks
# it one level ahead of them. Hold at the macro inputs then comes from the clock, not from
# buffers, and the paths into the macros have over a nanosecond to give. The
# drivers above keep their size, so the registers below them keep their
# arrival. The buffer macros' read clocks stay on their leaf's level: in shift
# every register is on scan_clk, and one level ahead they came 80.7 ps before
# the capture registers, which shift through the clock mux, at SS. Their
# few read inputs take the hold repair instead.
foreach entry $macro_pins {
  lassign $entry iterm net
  set leaf [clock_nearest_leaf $net $iterm]
  set leaf_driver [$leaf getFirstDriverInst]
  set levels $::env(MACRO_CLOCK_LEVELS)
  if { [[$iterm getMTerm] getName] eq "rclk" } { set levels $::env(MACRO_READ_CLOCK_LEVELS) }
  set source [clock_ancestor $leaf $levels]
  $iterm connect $leaf
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set buffer [insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -load_pins [get_pins $name] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clk_macro -net_name clk_macro]
  set buffer [$block findInst [get_full_name $buffer]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $source
  utl::info FLW 932 "$name below [$source getName]"
}

# BALANCE
# Clock arrivals at the registers of every crossing between the three
# synchronous clocks are brought together by delay ahead of the centre buffer
# of the earlier trunks, one delay cell (about 25 ps at SS) at a time. The
# root and port register branches then follow the array mean, the port
# branches less CLOCK_BRANCH_ALLOWANCE for their routed wires. Arrivals are the
# late ones at the slow corner, in functional mode.
set delay_cell $::env(CLOCK_DELAY_CELL)
set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set allowance $::env(CLOCK_BRANCH_ALLOWANCE)
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports { scan_en scan_mode }]
set crossing [clock_crossing_pins $gates]
set means {}
foreach gate $gates { dict set means $gate [clock_mean [dict get $crossing $gate]] }
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach gate $gates {
  for { set round 0 } { $round < 8 } { incr round } {
    set mean [clock_mean [dict get $crossing $gate]]
    utl::info FLW 933 [format "Crossing registers of %s: %.1f ps against %.1f" [clock_name $gate] $mean $latest]
    if { $mean >= $latest - $tolerance } { break }
    set end [dict get $trunk_ends $gate]
    clock_delay_before $end $delay_cell clk_${gate}_balance [clock_location $end]
    estimate_parasitics -placement
  }
}

set array_pins {}
foreach inst [clock_registers [list [dict get $taps fast]]] { lappend array_pins [get_pins [$inst getName]/CLK] }
set fast_pins $array_pins
foreach inst [concat $root_registers [clock_registers [list [dict get $taps inputs] [dict get $taps ports]]]] {
  lappend fast_pins [get_pins [$inst getName]/CLK]
}
set targets [list root array ports array inputs all]
foreach { name branch pins } [list root $root_branch $root_pins \
    ports {*}[dict get $branches ports] inputs {*}[dict get $branches inputs]] {
  for { set round 0 } { $round < 24 } { incr round } {
    set reference [dict get $targets $name]
    set target [clock_mean [expr { $reference eq "all" ? $fast_pins : $array_pins }]]
    if { $name ne "root" } { set target [expr { $target - $allowance }] }
    set mean [clock_mean $pins]
    utl::info FLW 934 [format "Branch %s: %.1f ps against %.1f, from the %s mean" $name $mean $target $reference]
    if { $reference eq "all" && $mean >= $target - 2 * $tolerance } { break }
    if { $reference eq "all" } {
      clock_delay_before $branch $delay_cell clk_${name}_balance [list [expr { $corner_x - 4.0 }] [expr { $corner_y + 1.0 }]]
      estimate_parasitics -placement
      continue
    }

    # The branches to the array mean are centred on it by the middle of their
    # registers' range, which spans the north and east edges. A last delay
    # that would overshoot by more than it makes up is taken out again.
    set middle [clock_middle $pins]
    if { $middle >= $target - $tolerance } { break }
    set delay [clock_delay_before $branch $delay_cell clk_${name}_balance [list [expr { $corner_x - 4.0 }] [expr { $corner_y + 1.0 }]]]
    estimate_parasitics -placement
    set after [clock_middle $pins]
    if { $after - $target > $target - $middle } {
      clock_delay_remove $delay
      estimate_parasitics -placement
      utl::info FLW 934 [format "Branch %s: middle %.1f ps, a delay would take it to %.1f" $name $middle $after]
      break
    }
  }
}
unset_case_analysis [get_ports { scan_en scan_mode }]
