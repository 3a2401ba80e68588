# PINS BY EDGE
# South: clock beside the keep-out, then reset and scan to its west. West:
# capture. North, east half: MAC. East, above the keep-out: tap output. No pin
# stands on an edge of the keep-out.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set keepout_x [expr { $width * (1 - $::env(KEEPOUT_SHARE)) }]
set keepout_y [expr { $width * $::env(KEEPOUT_SHARE) }]

proc ports { args } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if { [string match $pattern $name] } { lappend names $name; break }
    }
  }
  return $names
}

set_io_pin_constraint -pin_names clk_fast -region bottom:[expr { $keepout_x - 3 }]-[expr { $keepout_x - 1 }]
set_io_pin_constraint -pin_names [ports rst_n scan_*] -region bottom:2-[expr { $keepout_x - 4 }]
set_io_pin_constraint -pin_names [ports clk_cap cap_*] -region left:*
set_io_pin_constraint -pin_names [ports mac_*] -region top:[expr { $width / 2 }]-[expr { $width - 2 }]
set_io_pin_constraint -pin_names [ports tap_*] -region right:[expr { $keepout_y + 2 }]-[expr { $height - 2 }]
