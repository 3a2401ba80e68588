# HOLD NEED BY ENDPOINT CLASS
# Endpoints whose hold slack lies below a margin, counted by the kind of pin
# they end at and the unit that holds it, with the worst slack and the sum of
# the shortfalls. The sum, divided by the delay of one hold buffer at the fast
# corner, is about the number of buffers the repair will put in. The timer
# must hold the layout, its parasitics and the mode's constraints.

proc hold_unit { inst_name } {
  if { [regexp {^u_([a-z_]+?)(\.|_\d|$)} $inst_name -> unit] } { return $unit }
  if { [regexp {^u_([a-z]+)} $inst_name -> unit] } { return $unit }
  return top
}

proc hold_class { start end } {
  if { [get_property $end is_port] } { return "output port [get_name $end]" }
  set cell [get_cells -of_objects $end]
  set master [get_property $cell ref_name]
  set pin [get_property $end lib_pin_name]
  set unit [hold_unit [get_full_name $cell]]
  if { [string match fakeram* $master] } { return "tap-store macro input" }
  if { [string match fakeregfile* $master] } { return "buffer macro input" }
  if { [string match ICG* $master] } { return "clock gate $pin, $unit" }
  switch $pin {
    SI { return "scan input, $unit" }
    SE { return "scan enable, $unit" }
    D {
      if { [get_property $start is_port] } { return "port register D, $unit" }
      return "D, $unit"
    }
  }
  return "$pin, $unit"
}

proc hold_classes { title margin_ps { limit 200000 } } {
  set counts {}
  set worst {}
  set shortfall {}
  set total 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin_ps \
                  -group_path_count $limit -endpoint_path_count 1] {
    set slack [expr { [$path slack] * 1e12 }]
    set class [hold_class [get_property $path startpoint] [get_property $path endpoint]]
    dict incr counts $class
    if { ![dict exists $shortfall $class] } { dict set shortfall $class 0.0 }
    dict set shortfall $class [expr { [dict get $shortfall $class] + $margin_ps - $slack }]
    if { ![dict exists $worst $class] || $slack < [dict get $worst $class] } { dict set worst $class $slack }
    incr total
  }
  puts [format "HOLD %s: %d endpoints below %.0f ps" $title $total $margin_ps]
  puts [format "HOLD %-44s %9s %10s %13s" class endpoints worst_ps shortfall_ps]
  foreach class [lsort [dict keys $counts]] {
    puts [format "HOLD %-44s %9d %10.1f %13.0f" $class [dict get $counts $class] \
      [dict get $worst $class] [dict get $shortfall $class]]
  }
}
