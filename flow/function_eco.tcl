source $::env(FLOW_SCRIPTS)/clock_util.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set rules $platform/rcx_patterns.rules

# LIBRARIES AND DATABASE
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

set db [ord::get_db]
set block [ord::get_db_block]

proc extract_for_timing { } {
  extract_parasitics -ext_model_file $::rules
  set spef [file rootname $::env(ODB_OUT)].spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc eco_figures { stage } {
  extract_for_timing
  puts [format "ECO %-7s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, slew %d, capacitance %d" \
    $stage [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e12 }] \
    [expr { [sta::worst_slack_cmd min] * 1e12 }] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# BEFORE
eco_figures before

# FILLERS
# Every filler is noted and removed, so that the new cells find free sites.
# Those that do not overlap a new cell are put back under their own names,
# and only the gaps that are left get new fillers.
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fillers [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
remove_fillers

# Cells that stand now are locked, so the legalizer moves only new ones.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental

# NETLIST CHANGE
set eco_cells {}
source $::env(ECO_EDIT)
detailed_placement

# BUFFER TREE
# The inverted invalidate-all drives a gate at every valid flop. Its loads
# are split at the median in y and then in x, and each quarter gets a buffer
# at its centre, so that the register drives four buffers and its scan
# neighbour.
proc pin_location { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc halves { iterms axis } {
  set keyed {}
  foreach iterm $iterms { lappend keyed [list [lindex [pin_location $iterm] $axis] $iterm] }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] { lappend sorted [lindex $item 1] }
  set middle [expr { [llength $sorted] / 2 }]
  return [list [lrange $sorted 0 [expr { $middle - 1 }]] [lrange $sorted $middle end]]
}

set gate_pins {}
foreach iterm [$::all_n getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "B" } { lappend gate_pins $iterm }
}
set quarter 0
set micron [$block getDbUnitsPerMicron]
foreach half [halves $gate_pins 1] {
  foreach group [halves $half 0] {
    set x 0
    set y 0
    set names {}
    foreach iterm $group {
      lassign [pin_location $iterm] px py
      set x [expr { $x + $px }]
      set y [expr { $y + $py }]
      lappend names "[[$iterm getInst] getName]/B"
    }
    set x [expr { double($x) / [llength $group] / $micron }]
    set y [expr { double($y) / [llength $group] / $micron }]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $names] -location [list $x $y] \
      -buffer_name eco_invalidate_all_buffer_$quarter -net_name eco_invalidate_all_n_$quarter]
    puts [format "ECO buffer %d: %d loads, at %.2f %.2f um" $quarter [llength $group] $x $y]
    incr quarter
  }
}
detailed_placement

# Later repairs may size or remove cells that were put in by hand: these
# keep theirs.
foreach inst $eco_cells { $inst setDoNotTouch 1 }

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] } { $inst setPlacementStatus PLACED }
}

# PLACEMENT CHECK
# No cell of the start database may have moved or changed.
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    lappend added $inst
  } elseif { [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    error "ECO: $name was moved or changed"
  }
}
dict for { name entry } $before {
  if { [$block findInst $name] eq "NULL" } { error "ECO: $name was removed" }
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "ECO cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { double($x) / $micron }] [expr { double($y) / $micron }]]
}

# FILLERS BACK
set kept 0
foreach entry $fillers {
  lassign $entry name master location orient status
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $location fx fy
  set overlap 0
  foreach inst $added {
    set box [$inst getBBox]
    if { $fx < [$box xMax] && $fx + $width > [$box xMin] && $fy < [$box yMax] && $fy + $height > [$box yMin] } {
      set overlap 1
      break
    }
  }
  if { $overlap } {
    puts "ECO filler removed: $name"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $fx $fy
  $inst setPlacementStatus $status
  incr kept
}
puts "ECO fillers: $kept of [llength $fillers] put back"

# ROUTING
# Only the nets on the new cells lose their wires: those are the nets whose
# pins changed.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } { dict set touched [$net getName] $net }
  }
}
# The detailed router may also move the wires of other nets where the new
# cells' pins and wires need their tracks. Those are bounded by the nets that
# have wires on M1, M2 or V1 over a new cell, counted here before the route.
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || [dict exists $touched [$net getName]] || $wire eq "NULL" } { continue }
  set span [$wire getBBox]
  set near {}
  foreach inst $added {
    set box [$inst getBBox]
    if { [$span xMin] < [$box xMax] && [$span xMax] > [$box xMin] && [$span yMin] < [$box yMax] && [$span yMax] > [$box yMin] } {
      lappend near $box
    }
  }
  if { $near eq "" } { continue }
  $shapes begin $wire
  set hit 0
  while { !$hit && [$shapes next $shape] } {
    set layer [expr { [$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName] }]
    if { $layer ni { M1 M2 VIA12 } } { continue }
    foreach box $near {
      if { [$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin] } {
        set hit 1
        break
      }
    }
  }
  incr crossing $hit
}
puts "ECO $crossing other nets have wires on M1, M2 or V1 over a new cell"

dict for { name net } $touched {
  puts "ECO net routed again: $name"
  if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
}
puts "ECO [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc [file rootname $::env(ODB_OUT)]_drc.rpt -verbose 1
filler_placement -prefix FILLER_ECO_ $::env(FILL_CELLS)
global_connect

# AFTER
eco_figures after
clock_memory_margin_check slow $::env(MEMORY_HOLD_MARGIN_SLOW) $::env(MEMORY_HOLD_MARGIN_FAST)
write_db $::env(ODB_OUT)
