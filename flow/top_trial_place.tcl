set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(TOP_TRIAL_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(HANDOFF_LEF)
foreach view $::env(HANDOFF_LIBS) { read_liberty $view }
read_verilog $work/top_trial.v
link_design top_trial

# DIE
# Two rows of four instances with 20 um channels. The lower row faces its
# mirrored neighbours across the channels, the upper row is the lower row
# flipped about the x axis, so every orientation the abstract allows is used.
set channel 20.0
set master [[ord::get_db] findMaster dogfish_beq]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr { 4 * $width + 5 * $channel }]
set die_height [expr { 2 * $height + 3 * $channel }]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10 10 [expr { $die_width - 10 }] [expr { $die_height - 10 }]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set orientations { R0 MY R0 MY MX R180 MX R180 }
for { set index 0 } { $index < 8 } { incr index } {
  set x [expr { $channel + ($index % 4) * ($width + $channel) }]
  set y [expr { $channel + ($index / 4) * ($height + $channel) }]
  place_macro -macro_name u_port$index -location [list $x $y] -orientation [lindex $orientations $index]
}

# PLACEMENT REPORT
# Where each instance ended, whether any two overlap, and the die edge that
# each group of pins now faces.
set block [ord::get_db_block]
set report [open $work/placement.txt w]
puts $report [format "%-8s %-5s %9s %9s %9s %9s  %-6s %-6s %-6s %-6s %s" \
  instance orient x0 y0 x1 y1 clk_fast clk_cap mac tap keep-out]
set boxes {}
foreach index { 0 1 2 3 4 5 6 7 } {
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

write_def $work/top_trial.def
utl::info FLW 971 "Top trial placed in [format %.1f $die_width] x [format %.1f $die_height] um"
