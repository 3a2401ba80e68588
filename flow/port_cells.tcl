# PORT CELLS
# A timing view gives each input pin one lumped capacitance, with no wire
# resistance. A top driver that feeds a long wire between an input pin and its
# first cell is then timed into that capacitance, and the view's own checks
# into an ideal ramp at the pin, while flat timing drives the wire itself. On
# the release 1.2 layout that made the views read hold at the scan inputs
# whose first cell stood 52 and 72 um from the pin about 4.3 ps better than
# flat timing, against 0.9 ps where it stood 4 um away. An output is the same
# seen from the other side: its arcs drive the top's wire from the pin, while
# the real driver stands behind a wire of its own. With the top's wires in
# the trial of eight instances, the east outputs, whose buffers stood up to
# 170 um from their pins, read hold up to 4.1 ps better through the views
# than flat. Every cell on a data port's net is therefore drawn to within
# PORT_CELL_DISTANCE um of its pin, where the placer pulled it towards its
# other pins. Clock inputs keep the cells that the tree builder placed.
proc port_clock_sources {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set sources [get_full_name $source] 1 }
  }
  return $sources
}

# {port instance distance} of each cell on a data port's net, in um.
proc port_cell_distances {} {
  set block [ord::get_db_block]
  set clocks [port_clock_sources]
  set found {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ni { INPUT OUTPUT } || [dict exists $clocks [$bterm getName]] } { continue }
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } { continue }
    set box [$bterm getBBox]
    set px [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set py [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getBBox]
      set cx [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
      set cy [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
      lappend found [list [$bterm getName] $inst [ord::dbu_to_microns [expr { abs($cx - $px) + abs($cy - $py) }]] $px $py]
    }
  }
  return $found
}

# Each cell farther than the limit goes to the point of the core nearest its
# pin; the detailed placement that follows legalizes it there.
proc port_cells_home { limit } {
  set core [[ord::get_db_block] getCoreArea]
  set moved 0
  set worst 0.0
  foreach entry [port_cell_distances] {
    lassign $entry port inst distance px py
    set worst [expr { max($worst, $distance) }]
    if { $distance <= $limit } { continue }
    if { [$inst getPlacementStatus] in { FIRM LOCKED COVER } } {
      utl::error FLW 970 "[$inst getName] on $port stands [format %.1f $distance] um from its pin and is fixed"
    }
    set master [$inst getMaster]
    set x [expr { min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 971 [format "Port cells over %g um from their pin: %d moved (farthest %.1f um)" $limit $moved $worst]
}

# After legalization every cell must stand within the limit.
proc port_cells_check { limit } {
  set far {}
  foreach entry [port_cell_distances] {
    lassign $entry port inst distance
    if { $distance > $limit } { lappend far "[$inst getName] on $port at [format %.1f $distance] um" }
  }
  if { [llength $far] } {
    utl::error FLW 972 "[llength $far] cells on data ports stand over $limit um from their pin: [join [lrange $far 0 9] {, }]"
  }
  utl::info FLW 973 "Every cell on a data port stands within $limit um of its pin"
}
