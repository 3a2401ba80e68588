source $::env(FLOW_SCRIPTS)/scan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]

# KEEP-OUT FOR THE PLL
# A square of a fifth of the block width in the southeast corner, snapped to
# whole rows and sites. Rows are cut at its edge so it gets no cells and no
# taps; the placement blockage and the obstructions on every metal keep out
# cells, signal wires and straps.
set row [lindex [$block getRows] 0]
set site [$row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set side [expr { int($::env(KEEPOUT_SHARE) * [$die dx]) }]
set keepout_x [expr { [$die xMax] - $side }]
set keepout_x [expr { [$core xMin] + (($keepout_x - [$core xMin]) / $site_width) * $site_width }]
set keepout_y [expr { [$core yMin] + int(ceil(double($side + [$die yMin] - [$core yMin]) / $row_height)) * $row_height }]

foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $keepout_y || [$box xMax] <= $keepout_x } { continue }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr { ($keepout_x - [lindex $origin 0]) / $site_width }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
}

# The obstructions stop a quarter row short of the keep-out's edges, so the
# rails of the rows along them stay whole.
odb::dbBlockage_create $block $keepout_x [$die yMin] [$die xMax] $keepout_y
set margin [expr { $row_height / 4 }]
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    odb::dbObstruction_create $block $layer [expr { $keepout_x + $margin }] [$die yMin] \
      [$die xMax] [expr { $keepout_y - $margin }]
  }
}
utl::info FLW 910 [format "Keep-out %.3f %.3f %.3f %.3f" \
  [ord::dbu_to_microns $keepout_x] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $keepout_y]]

# SCAN FLOPS
scan_swap_flops
