set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { L R SL } { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
foreach vt { LVT RVT SLVT } {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] { read_liberty $file }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_def $::env(PLACED_DEF)
read_sdc $::env(SDC_FILE)

set failures 0
proc check { condition message } {
  global failures
  if { [uplevel 1 [list expr $condition]] } {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# TARGETS
# The outline is fixed, so the starting utilization follows the netlist. It
# must not fall below 53% and may rise by a point with later netlists.
set target_utilization 53.0
set utilization_rise 1.0
set target_aspect 1.3
set target_keepout 0.2
set target_chains 16
set top_signal_layer M7

# FLOW SETTINGS
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if { [regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
proc setting { name } {
  global settings
  if { [dict exists $settings $name] } { return [dict get $settings $name] }
  return "(unset)"
}
check { [setting KEEPOUT_SHARE] == $target_keepout } "flow keep-out share [setting KEEPOUT_SHARE]"
check { [setting SCAN_CHAINS] == $target_chains } "flow scan chains [setting SCAN_CHAINS]"
check { [setting MAX_ROUTING_LAYER] eq $top_signal_layer } "flow top signal layer [setting MAX_ROUTING_LAYER]"

# OUTLINE AND KEEP-OUT
set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
check { abs($width / $height - $target_aspect) < 0.01 } [format "outline %.3f x %.3f um, aspect %.3f" $width $height [expr { $width / $height }]]

set side [expr { int($target_keepout * [$die dx]) }]
set keepout [list [expr { [$die xMax] - $side }] [$die yMin] [$die xMax] [expr { [$die yMin] + $side }]]
lassign $keepout kx0 ky0 kx1 ky1
proc overlaps_keepout { box } {
  upvar kx0 kx0 ky0 ky0 kx1 kx1 ky1 ky1
  expr { [$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0 }
}

set inside {}
foreach inst [$block getInsts] {
  if { [overlaps_keepout [$inst getBBox]] } { lappend inside [$inst getName] }
}
check { [llength $inside] == 0 } "no cell in the keep-out ([llength $inside] found [lrange $inside 0 4])"

set straps 0
set wires 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] && [overlaps_keepout $sbox] } { incr straps }
      }
    }
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set shapes [odb::dbWire_getShapes $wire]
    foreach shape $shapes {
      if { ![$shape isVia] && [overlaps_keepout $shape] } { incr wires }
    }
  }
}
check { $straps == 0 } "no strap in the keep-out ($straps found)"
check { $wires == 0 } "no signal wire in the keep-out ($wires found)"

# UTILIZATION AT THE FLOORPLAN
# Cells, taps and macros of the floorplan over the core less the keep-out.
set used 0.0
set text [open $::env(FLOORPLAN_DEF)]
set in_components 0
while { [gets $text line] >= 0 } {
  if { [string match "COMPONENTS *" $line] } { set in_components 1; continue }
  if { [string match "END COMPONENTS*" $line] } { break }
  if { $in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name] } {
    set master [$db findMaster $master_name]
    set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
  }
}
close $text
set keepout_core [expr { double(max(0, $kx1 - max($kx0, [$core xMin])) ) * max(0, min($ky1, [$core yMax]) - max($ky0, [$core yMin])) }]
set free [expr { double([$core dx]) * [$core dy] - $keepout_core }]
set utilization [expr { 100.0 * $used / $free }]
check { $utilization >= $target_utilization && $utilization <= $target_utilization + $utilization_rise } \
  [format "starting utilization %.2f%% of the core less the keep-out" $utilization]

# PINS
proc edge_of { bterm } {
  upvar die die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box xMin] <= [$die xMin] } { return west }
      if { [$box xMax] >= [$die xMax] } { return east }
      if { [$box yMin] <= [$die yMin] } { return south }
      if { [$box yMax] >= [$die yMax] } { return north }
      return inside
    }
  }
  return unplaced
}
set top_level [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in { POWER GROUND } } { continue }
  set edge [edge_of $bterm]
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set west_of_keepout [ord::dbu_to_microns $kx0]
  set above_keepout [ord::dbu_to_microns $ky1]
  switch -glob -- $name {
    clk_fast { set ok [expr { $edge eq "south" && $x < $west_of_keepout && $x > $west_of_keepout - 5 }] }
    rst_n - scan_* { set ok [expr { $edge eq "south" && $x < $west_of_keepout }] }
    clk_cap - cap_* { set ok [expr { $edge eq "west" }] }
    mac_* { set ok [expr { $edge eq "north" && $x >= $width / 2 }] }
    tap_* { set ok [expr { $edge eq "east" && $y > $above_keepout }] }
    default { set ok 0 }
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if { [[$pin_box getTechLayer] getRoutingLevel] > $top_level } { set ok 0 }
    }
  }
  if { !$ok } { lappend misplaced "$name ($edge [format %.1f,%.1f $x $y])" }
}
check { [llength $misplaced] == 0 } "pins on their edges, none on the keep-out's edges, none above $top_signal_layer ([llength $misplaced] wrong: [lrange $misplaced 0 5])"

set high 0
foreach net [$block getNets] {
  if { [$net isSpecial] } { continue }
  set wire [$net getWire]
  if { $wire eq "NULL" } { continue }
  foreach shape [odb::dbWire_getShapes $wire] {
    if { [$shape isVia] } { continue }
    if { [[$shape getTechLayer] getRoutingLevel] > $top_level } { incr high }
  }
}
check { $high == 0 } "no signal wire above $top_signal_layer ($high found)"

# MACROS
proc by_name { a b } { string compare [$a getName] [$b getName] }
proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } { lappend found $inst }
  }
  return [lsort -command by_name $found]
}
proc x_of { inst } { lindex [$inst getLocation] 0 }
set buffers [macros_of fakeregfile_128x64]
set stores [macros_of fakeram7_64x256]
check { [llength $buffers] == 4 && [llength $stores] == 3 } "4 buffer and 3 tap-store macros"

# Pins are on the west side in R0, so R0 faces west and MY faces east.
set west_pair [lrange $buffers 0 1]
set east_pair [lrange $buffers 2 3]
set ok [expr { [llength $buffers] == 4 }]
foreach inst $west_pair { if { [$inst getOrient] ne "R0" } { set ok 0 } }
foreach inst $east_pair { if { [$inst getOrient] ne "MY" } { set ok 0 } }
if { $ok } {
  set ok [expr { [x_of [lindex $west_pair 0]] == [x_of [lindex $west_pair 1]]
                 && [x_of [lindex $east_pair 0]] == [x_of [lindex $east_pair 1]]
                 && [x_of [lindex $west_pair 0]] < [x_of [lindex $east_pair 0]]
                 && [x_of [lindex $east_pair 0]] < [$die dx] / 3 }]
}
check $ok "buffer macros: 2 x 2 block at the west, west pair facing west, east pair facing east"

# Macros stand on whole rows and whole M4 pitches, so the row along the north
# edge may sit up to one such step below the core's top.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set step $row_height
while { $step % $pin_pitch != 0 } { incr step $row_height }
set row [lsort -command { apply { { a b } { expr { [x_of $a] - [x_of $b] } } } } $stores]
set ok [expr { [llength $row] == 3 }]
foreach inst $row {
  if { [$core yMax] - [[$inst getBBox] yMax] >= $step } { set ok 0 }
}
if { $ok } {
  set ok [expr { [[lindex $row 0] getOrient] eq "MY" && [[lindex $row 1] getOrient] eq "R0"
                 && [[lindex $row 2] getOrient] eq "MY"
                 && [[[lindex $row 1] getBBox] xMin] - [[[lindex $row 0] getBBox] xMax] > 0 }]
}
check $ok "tap-store macros: a row on the north edge, first two facing across a channel, third facing its own"

# SCAN CHAINS
# Each chain is traced from its scan_in port through the SI pins to its scan_out port.
proc clocks_of { inst } {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if { $pin eq "NULL" || $pin eq "" } { return {} }
  return [lmap clock [get_property $pin clocks] { get_name $clock }]
}
set flops {}
foreach inst [$block getInsts] {
  if { [string match DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]] } {
    dict set flops [$inst getName] 0
  }
}
# Repair may put buffers and inverters on the chain, so the trace passes them.
proc next_on_chain { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      lappend found $inst
    } elseif { [regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]] && [[$inst getFirstOutput] getNet] ne "NULL" } {
      lappend found {*}[next_on_chain [[$inst getFirstOutput] getNet]]
    }
  }
  return $found
}
proc reaches { net target } {
  if { $net eq $target } { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]] } {
      if { [[$inst getFirstOutput] getNet] ne "NULL" && [reaches [[$inst getFirstOutput] getNet] $target] } { return 1 }
    }
  }
  return 0
}
set listed {}
if { [file exists $::env(CHAIN_FILE)] } {
  set text [open $::env(CHAIN_FILE)]
  foreach line [split [read $text] \n] {
    if { [regexp {^(\d+) (\d+) (\S+)} $line -> c position name] && $name ne "scan_out\[$c\]" } {
      dict set listed $c $position $name
    }
  }
  close $text
}
# A first synchronizer stage reads a register of the other domain through a
# few gates at most.
proc cone_registers { net depth } {
  set found {}
  if { $net eq "NULL" || $depth < 0 } { return $found }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set driver [$iterm getInst]
    if { [regexp {^(SDF|DFF)} [[$driver getMaster] getName]] } {
      lappend found $driver
    } else {
      foreach pin [$driver getITerms] {
        if { [$pin isInputSignal] } { lappend found {*}[cone_registers [$pin getNet] [expr { $depth - 1 }]] }
      }
    }
  }
  return $found
}
proc first_stage { inst } {
  set own [expr { "clk_cap" in [clocks_of $inst] }]
  foreach driver [cone_registers [[$inst findITerm D] getNet] 3] {
    if { ("clk_cap" in [clocks_of $driver]) != $own } { return 1 }
  }
  return 0
}
set ends_on_sync {}
set lengths {}
set chain_ok 1
set capture_ok 1
set list_ok 1
for { set c 0 } { $c < $target_chains } { incr c } {
  set input [$block findBTerm "scan_in\[$c\]"]
  set output [$block findBTerm "scan_out\[$c\]"]
  if { $input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL" } {
    set chain_ok 0
    lappend lengths 0
    continue
  }
  set net [$input getNet]
  set length 0
  while { ![reaches $net [$output getNet]] } {
    set next [next_on_chain $net]
    if { [llength $next] != 1 } { set chain_ok 0; break }
    set name [$next getName]
    if { [dict get $flops $name] } { set chain_ok 0; break }
    dict set flops $name [expr { $c + 1 }]
    if { ($c == 0) != ("clk_cap" in [clocks_of $next]) } { set capture_ok 0 }
    if { ![dict exists $listed $c $length] || [dict get $listed $c $length] ne [string map {\\ {}} $name] } { set list_ok 0 }
    incr length
    set net [[$next findITerm QN] getNet]
    set last $next
  }
  if { $length && [first_stage $last] } { lappend ends_on_sync "$c ([$last getName])" }
  lappend lengths $length
}
check { [llength $ends_on_sync] == 0 } "no chain ends on a first synchronizer stage ([join $ends_on_sync {, }])"
set unchained [llength [lsearch -all [dict values $flops] 0]]
check $chain_ok "$target_chains chains traced from scan_in to scan_out (lengths $lengths)"
check { $unchained == 0 } "every flop on a chain ($unchained left off)"
check $capture_ok "chain 0 holds exactly the clk_cap registers"
set others [lrange $lengths 1 end]
check { [tcl::mathfunc::max {*}$others] - [tcl::mathfunc::min {*}$others] <= 1 } "chains 1 to [expr { $target_chains - 1 }] balanced"
check $list_ok "chain list [file tail $::env(CHAIN_FILE)] matches the netlist"

if { $failures } {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check passed"
