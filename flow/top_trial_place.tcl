set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(TOP_TRIAL_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(HANDOFF_LEF)
foreach view $::env(HANDOFF_LIBS) { read_liberty $view }
read_verilog $work/top_trial.v
link_design top_trial

# DIE
# One row of eight instances with 20 um channels, in the orientations R0, MY,
# MX, R180 twice, so that every orientation the abstract allows is used and
# neighbours face each other mirrored across a channel. Every edge of an
# instance then faces the die's edge or a channel that runs to it, so no
# top wire has to cross an instance. In two rows of four, the wires from the
# edges that faced the channel between the rows had no way out but across
# the other row, where no layer is free, and the global route overflowed.
set channel 20.0
set master [[ord::get_db] findMaster dogfish_beq]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set count [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] u_port*]]
set die_width [expr { $count * $width + ($count + 1) * $channel }]
set die_height [expr { $height + 2 * $channel }]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10 10 [expr { $die_width - 10 }] [expr { $die_height - 10 }]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set orientations { R0 MY MX R180 R0 MY MX R180 }
for { set index 0 } { $index < $count } { incr index } {
  set x [expr { $channel + $index * ($width + $channel) }]
  place_macro -macro_name u_port$index -location [list $x $channel] -orientation [lindex $orientations [expr { $index % 8 }]]
}

# PLACEMENT REPORT
# Where each instance ended, whether any two overlap, and the die edge that
# each group of pins now faces.
set block [ord::get_db_block]
set report [open $work/placement.txt w]
puts $report [format "%-8s %-5s %9s %9s %9s %9s  %-6s %-6s %-6s %-6s %s" \
  instance orient x0 y0 x1 y1 clk_fast clk_cap mac tap keep-out]
set boxes {}
for { set index 0 } { $index < $count } { incr index } {
  set inst [$block findInst u_port$index]
  set box [$inst getBBox]
  set bounds [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  lassign $bounds x0 y0 x1 y1
  set sides {}
  foreach pin { clk_fast clk_cap mac_ready tap_valid } {
    set term [$inst findITerm $pin]
    lassign [$term getAvgXY] found px py
    set px [ord::dbu_to_microns $px]
    set py [ord::dbu_to_microns $py]
    set gaps [list west [expr { $px - $x0 }] east [expr { $x1 - $px }] south [expr { $py - $y0 }] north [expr { $y1 - $py }]]
    lappend sides [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  }
  # The keep-out lies at the corner of the block's south and east edges, so it
  # follows the clk_fast edge and the tap edge.
  set corner "[lindex $sides 0][lindex $sides 3]"
  puts $report [format "%-8s %-5s %9.3f %9.3f %9.3f %9.3f  %-8s %-7s %-6s %-6s %s" u_port$index \
    [$inst getOrient] $x0 $y0 $x1 $y1 {*}$sides $corner]
  lappend boxes [list u_port$index {*}$bounds]
}
set overlaps 0
foreach first $boxes {
  foreach second $boxes {
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if { [string compare $name_a $name_b] >= 0 } { continue }
    if { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 } {
      puts $report "overlap $name_a $name_b"
      incr overlaps
    }
  }
}
puts $report "die [format %.3f $die_width] x [format %.3f $die_height] um, $overlaps overlaps"
close $report
if { $overlaps } { utl::error FLW 970 "Top trial: $overlaps overlapping instances" }

# TOP WIRES
# The top ports go on the die's edges, nearest their pins, and the router
# joins them to the instances' pins by a global route in the channels, on M2
# to M7. Over the instances only M9 is open, and the keep-out cuts it, where
# no layer above M8 can jog round it: routes there overflowed. The wires'
# parasitics are the router's estimate from that route, with the platform's
# resistance and capacitance per layer.
source $platform/setRC.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks
set_routing_layers -signal M2-M7
file delete -force $work/congestion.rpt
global_route -congestion_report_file $work/congestion.rpt
estimate_parasitics -global_routing -spef_file $work/top_wires.spef

set report [open $work/placement.txt a]
puts $report "top wires: [llength [$block getNets]] nets, global route without overflow"
close $report

write_def $work/top_trial.def
utl::info FLW 971 "Top trial placed and routed in [format %.1f $die_width] x [format %.1f $die_height] um"
