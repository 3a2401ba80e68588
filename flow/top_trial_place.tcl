set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(TOP_TRIAL_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(HANDOFF_LEF)
read_lef $::env(PLL_LEF)
foreach view $::env(HANDOFF_LIBS) { read_liberty $view }
read_liberty $::env(PLL_LIB)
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
set channel [expr { [info exists ::env(TRIAL_CHANNEL)] ? $::env(TRIAL_CHANNEL) : 20.0 }]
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

# PLL PLACEHOLDERS
# Each instance's PLL stands in the keep-out at the block's outer corner, in
# the block's orientation, so that its clock output faces clk_fast. KEEPOUT is
# the keep-out in the block's own coordinates.
lassign $::env(KEEPOUT) keep_x0 keep_y0 keep_x1 keep_y1
set pll_master [[ord::get_db] findMaster $::env(PLL_CELL)]
set pll_width [ord::dbu_to_microns [$pll_master getWidth]]
set pll_height [ord::dbu_to_microns [$pll_master getHeight]]
set spacing $::env(PLL_SPACING)
if { $pll_width + $spacing > $keep_x1 - $keep_x0 + 1e-6 || $pll_height + $spacing > $keep_y1 - $keep_y0 + 1e-6 } {
  utl::error FLW 972 "Top trial: the PLL placeholder and $spacing um do not fit in the keep-out"
}

# A rectangle in the block's coordinates, as it lies in the top.
proc block_to_top { inst x0 y0 x1 y1 } {
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set width [ord::dbu_to_microns [$box dx]]
  set height [ord::dbu_to_microns [$box dy]]
  switch [$inst getOrient] {
    R0 { list [expr { $left + $x0 }] [expr { $bottom + $y0 }] [expr { $left + $x1 }] [expr { $bottom + $y1 }] }
    MY { list [expr { $left + $width - $x1 }] [expr { $bottom + $y0 }] [expr { $left + $width - $x0 }] [expr { $bottom + $y1 }] }
    MX { list [expr { $left + $x0 }] [expr { $bottom + $height - $y1 }] [expr { $left + $x1 }] [expr { $bottom + $height - $y0 }] }
    R180 { list [expr { $left + $width - $x1 }] [expr { $bottom + $height - $y1 }] [expr { $left + $width - $x0 }] [expr { $bottom + $height - $y0 }] }
    default { utl::error FLW 973 "Top trial: [$inst getName] in [$inst getOrient]" }
  }
}

set block [ord::get_db_block]
for { set index 0 } { $index < $count } { incr index } {
  set inst [$block findInst u_port$index]
  lassign [block_to_top $inst [expr { $keep_x1 - $pll_width }] $keep_y0 $keep_x1 [expr { $keep_y0 + $pll_height }]] x y
  place_macro -macro_name u_pll$index -location [list $x $y] -orientation [$inst getOrient] -allow_overlap
  [$block findInst u_pll$index] setPlacementStatus FIRM
  $inst setPlacementStatus FIRM
}

# PLACEMENT REPORT
# Where each instance ended, whether any two overlap, and the die edge that
# each group of pins now faces. A PLL may stand inside its block's rectangle,
# in the keep-out, but overlap no shape of any block on any layer.
proc microns { box } {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr { $ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6 }
}

set report [open $work/placement.txt w]
puts $report [format "%-8s %-5s %9s %9s %9s %9s  %-6s %-6s %-6s %-6s %s" \
  instance orient x0 y0 x1 y1 clk_fast clk_cap mac tap keep-out]
set boxes {}
for { set index 0 } { $index < $count } { incr index } {
  set inst [$block findInst u_port$index]
  set bounds [microns [$inst getBBox]]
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
    if { [overlap [lrange $first 1 4] [lrange $second 1 4]] } {
      puts $report "overlap $name_a $name_b"
      incr overlaps
    }
  }
}

# Every obstruction and pin shape of every block against every PLL.
set master [[ord::get_db] findMaster dogfish_beq]
set shapes {}
foreach box [$master getObstructions] {
  lappend shapes [list [[$box getTechLayer] getName] [microns $box]]
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list "[[$box getTechLayer] getName] [$mterm getName]" [microns $box]]
    }
  }
}
set pll_overlaps 0
for { set pll_index 0 } { $pll_index < $count } { incr pll_index } {
  set pll [$block findInst u_pll$pll_index]
  set pll_box [microns [$pll getBBox]]
  set owner [$block findInst u_port$pll_index]
  set inside [overlap $pll_box [microns [$owner getBBox]]]
  if { [$pll getOrient] ne [$owner getOrient] } {
    puts $report "u_pll$pll_index in [$pll getOrient], its block in [$owner getOrient]"
    incr pll_overlaps
  }
  for { set index 0 } { $index < $count } { incr index } {
    set inst [$block findInst u_port$index]
    if { ![overlap $pll_box [microns [$inst getBBox]]] } { continue }
    set hits {}
    foreach shape $shapes {
      lassign $shape what local
      if { [overlap $pll_box [block_to_top $inst {*}$local]] } { dict incr hits [lindex $what 0] }
    }
    dict for {layer number} $hits {
      puts $report "overlap u_pll$pll_index u_port$index: $number shapes on $layer"
      incr pll_overlaps
    }
  }
  lassign $pll_box px0 py0 px1 py1
  puts $report [format "%-8s %-5s %9.3f %9.3f %9.3f %9.3f  %s" u_pll$pll_index [$pll getOrient] $px0 $py0 $px1 $py1 \
    [expr { $inside ? "in the keep-out of u_port$pll_index" : "outside u_port$pll_index" }]]
}
puts $report "die [format %.3f $die_width] x [format %.3f $die_height] um, $overlaps overlapping instances,\
  $pll_overlaps PLL overlaps"
close $report
if { $overlaps } { utl::error FLW 970 "Top trial: $overlaps overlapping instances" }
if { $pll_overlaps } { utl::error FLW 974 "Top trial: $pll_overlaps overlaps of a PLL placeholder with a block's shapes" }

# Each instance's clk_fast on its own PLL's output, and nothing else.
set clocks 0
for { set index 0 } { $index < $count } { incr index } {
  set net [[[$block findInst u_port$index] findITerm clk_fast] getNet]
  set members [lsort [lmap term [$net getITerms] { string cat [[$term getInst] getName]/[[$term getMTerm] getName] }]]
  if { $members ne [lsort [list u_port$index/clk_fast u_pll$index/$::env(PLL_PIN)]] || [llength [$net getBTerms]] } {
    puts "u_port$index/clk_fast is on [$net getName] with $members"
    incr clocks
  }
}
if { $clocks } { utl::error FLW 975 "Top trial: $clocks instances whose clk_fast is not on their own PLL's output alone" }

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
# The bad case takes most of each layer's tracks away, so that the route must
# overflow.
if { [info exists ::env(TRIAL_ADJUSTMENT)] && $::env(TRIAL_ADJUSTMENT) ne "" } { set_global_routing_layer_adjustment M2-M7 $::env(TRIAL_ADJUSTMENT) }
file delete -force $work/congestion.rpt
global_route -congestion_report_file $work/congestion.rpt
# The router writes the congestion report only where the route overflows.
if { [file exists $work/congestion.rpt] && [file size $work/congestion.rpt] > 0 } {
  set channel [open $work/congestion.rpt]
  set edges [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  utl::error FLW 976 "Top trial: the global route overflows, $edges violations in $work/congestion.rpt"
}
estimate_parasitics -global_routing -spef_file $work/top_wires.spef

set report [open $work/placement.txt a]
puts $report "top wires: [llength [$block getNets]] nets, global route without overflow"
close $report
set clock_nets {}
for { set index 0 } { $index < $count } { incr index } { lappend clock_nets pll_clk_$index }
report_wire_length -net $clock_nets -global_route -file $work/pll_wires.txt

write_def $work/top_trial.def
utl::info FLW 971 "Top trial placed and routed in [format %.1f $die_width] x [format %.1f $die_height] um"
