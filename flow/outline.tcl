# OUTLINE FROM THE NETLIST
# Starting utilization counts the scan-inserted netlist, the tap cells and the
# macros over the core less the keep-out. Flops are counted at the area of the
# scan twin they get after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

proc scan_twin { master } {
  if { [regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} [$master getName] -> edge drive vt] } {
    return [[ord::get_db] findMaster SDF${edge}x${drive}${vt}]
  }
  return NULL
}

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  set twin [scan_twin $master]
  if { $twin ne "NULL" } {
    set master $twin
    incr flops
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}

set site [[$db findMaster $::env(TAP_CELL_NAME)] getSite]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set tap_distance 25.0

set aspect $::env(OUTLINE_ASPECT)
set target $::env(OUTLINE_UTILIZATION)
set margin $::env(OUTLINE_MARGIN)
set share $::env(KEEPOUT_SHARE)

# Two end caps a row plus one tap every tap distance, counted on both rows of a pair.
proc utilization { height } {
  upvar cell_area cell_area macro_area macro_area tap_area tap_area row_height row_height
  upvar aspect aspect margin margin share share tap_distance tap_distance
  set width [expr { $aspect * $height }]
  set core_width [expr { $width - 2 * $margin }]
  set core_height [expr { $height - 2 * $margin }]
  set keepout [expr { $share * $width - $margin }]
  set rows [expr { $core_height / $row_height }]
  set taps [expr { $rows * (2 + $core_width / $tap_distance) }]
  set free [expr { $core_width * $core_height - $keepout * $keepout }]
  return [expr { ($cell_area + $macro_area + $taps * $tap_area) / $free }]
}

set low 20.0
set high 2000.0
while { $high - $low > 0.001 } {
  set mid [expr { ($low + $high) / 2 }]
  if { [utilization $mid] > $target } { set low $mid } else { set high $mid }
}

# SNAP TO ROWS AND SITES
set rows [expr { round(($high - 2 * $margin) / $row_height) }]
set core_height [expr { $rows * $row_height }]
set height [expr { $core_height + 2 * $margin }]
set sites [expr { round(($aspect * $height - 2 * $margin) / $site_width) }]
set core_width [expr { $sites * $site_width }]
set width [expr { $core_width + 2 * $margin }]

set outline [open $::env(OUTLINE_FILE) w]
puts $outline "# derived from [file tail $::env(SYNTH_NETLIST_FILES)]: [format %.1f $cell_area] um2 of cells ($flops scan flops), [format %.1f $macro_area] um2 of macros"
puts $outline [format "export DIE_AREA  = 0 0 %.3f %.3f" $width $height]
puts $outline [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr { $width - $margin }] [expr { $height - $margin }]]
close $outline

puts [format "Outline %.3f x %.3f um, %d rows, estimated starting utilization %.2f%%" \
  $width $height $rows [expr { 100 * [utilization $height] }]]
