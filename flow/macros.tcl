# MACRO PLACEMENT
# Burst buffer: a 2 x 2 block at the west, backs together. The west pair faces
# west, toward the capture registers by the west pins; the east pair faces the
# replay logic. Tap store: a row along the north edge; the first two face each
# other across a shared pin channel, the third faces its own channel to the east.
# All macro pins lie on the west edge in R0, so MY turns them east.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]

# The macro pins sit on M4 at the track pitch from the macro origin, so a macro
# must stand on a whole M4 pitch as well as on a row: its rows are snapped to
# the least common multiple of the two.
proc gcd { a b } { return [expr { $b == 0 ? $a : [gcd $b [expr { $a % $b }]] }] }
set pin_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set macro_step [expr { $row_height / [gcd $row_height $pin_pitch] * $pin_pitch }]

proc snap { value step origin } { return [expr { $origin + (($value - $origin) / $step) * $step }] }

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } { lappend found $inst }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

proc place_macro { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set buffers [macros_of fakeregfile_128x64]
set stores [macros_of fakeram7_64x256]
if { [llength $buffers] != 4 || [llength $stores] != 3 } {
  utl::error FLW 920 "Expected 4 buffer and 3 tap-store macros, found [llength $buffers] and [llength $stores]"
}

set store_width [[[lindex $stores 0] getMaster] getWidth]
set store_height [[[lindex $stores 0] getMaster] getHeight]
set buffer_width [[[lindex $buffers 0] getMaster] getWidth]
set buffer_height [[[lindex $buffers 0] getMaster] getHeight]

# buffer block, centred in the height left under the tap store
set store_y [snap [expr { [$core yMax] - $store_height }] $macro_step 0]
# The buffer macro's pins are 24 nm wide at its edge, with its own M4 supply
# 24 nm further in. A via onto the pin spills its M4 towards that supply, so
# the pair is moved east until an M5 track lies just outside each pin edge,
# where the router can reach the pin from the side. The two stand one pitch
# apart at least, since their obstructions cover them whole.
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr { [lindex [$m5_grid getGridX] 1] - $m5_origin }]
foreach mterm [[[lindex $buffers 0] getMaster] getMTerms] {
  if { [$mterm getSigType] eq "SIGNAL" } { set pin_box [$mterm getBBox]; break }
}
set outside [expr { [$pin_box xMin] - [ord::microns_to_dbu 0.011] }]
proc on_track { x offset origin pitch } {
  return [expr { $x + (($origin - $x - $offset) % $pitch + $pitch) % $pitch }]
}
set west_x [on_track [expr { [$core xMin] + $channel }] $outside $m5_origin $m5_pitch]
set east_x [on_track [expr { $west_x + $buffer_width + $m5_pitch }] [expr { $buffer_width - $outside }] $m5_origin $m5_pitch]
set block_y [expr { max([$core yMin] + $channel, ([$core yMin] + $store_y) / 2 - $buffer_height) }]
set block_y [snap $block_y $macro_step 0]
set upper_y [snap [expr { $block_y + $buffer_height + $macro_step - 1 }] $macro_step 0]
place_macro [lindex $buffers 0] $west_x $block_y R0
place_macro [lindex $buffers 1] $west_x $upper_y R0
place_macro [lindex $buffers 2] $east_x $block_y MY
place_macro [lindex $buffers 3] $east_x $upper_y MY

# tap store, starting past the buffer block where the two overlap in height
set store_x [expr { [$core xMin] + $channel }]
if { $upper_y + $buffer_height > $store_y } {
  set store_x [expr { $east_x + $buffer_width + $channel }]
}
set store_x [snap $store_x $site_width [$core xMin]]
set second_x [snap [expr { $store_x + $store_width + $channel + $site_width - 1 }] $site_width [$core xMin]]
# The back-to-back pair abuts exactly: their obstructions cover them whole,
# and any narrower gap between them breaks the spacing rules.
set third_x [expr { $second_x + $store_width }]
place_macro [lindex $stores 0] $store_x $store_y MY
place_macro [lindex $stores 1] $second_x $store_y R0
place_macro [lindex $stores 2] $third_x $store_y MY
if { $third_x + $store_width > [$core xMax] } {
  utl::error FLW 921 "The tap store does not fit along the north edge"
}

foreach inst [concat $buffers $stores] {
  lassign [$inst getLocation] x y
  utl::info FLW 922 [format "%s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
}
