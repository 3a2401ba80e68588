proc clock_is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc clock_is_repeater { inst } {
  return [regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]]
}

proc clock_is_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_location { inst } {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc clock_move { inst x y } {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Registers below the given nets, through repeaters and clock gates.
proc clock_registers { nets } {
  set found {}
  set seen {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [clock_is_register $inst] } {
        lappend found $inst
      } elseif { [clock_is_repeater $inst] || [clock_is_gate $inst] } {
        set out [[$inst getFirstOutput] getNet]
        if { $out ne "NULL" } { lappend nets $out }
      }
    }
  }
  return $found
}

proc clock_centroid { insts } {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [clock_location $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $insts]
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

# A buffer right after the driver of net; it takes over all loads.
proc clock_buffer_after { net cell point name } {
  set inst [insert_buffer -net [$net getName] -buffer_cell $cell -location $point \
    -buffer_name $name -net_name $name]
  return [[ord::get_db_block] findInst [get_full_name $inst]]
}

# Registers that a port reaches through repeaters alone, either way, or only
# those of ports of one direction.
proc clock_port_registers { patterns { direction "" } } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns { if { [string match $pattern $name] } { set match 1 } }
    if { !$match || [$bterm getNet] eq "NULL" } { continue }
    if { $direction ne "" && [$bterm getIoType] ne $direction } { continue }
    if { [$bterm getIoType] eq "INPUT" } {
      lappend found {*}[clock_port_loads [$bterm getNet] 4]
    } else {
      lappend found {*}[clock_port_driver [$bterm getNet] 4]
    }
  }
  return [lsort -unique $found]
}

proc clock_port_loads { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { [clock_is_register $inst] } {
      lappend found $inst
    } elseif { $depth > 0 && [clock_is_repeater $inst] } {
      lappend found {*}[clock_port_loads [[$inst getFirstOutput] getNet] [expr { $depth - 1 }]]
    }
  }
  return $found
}

proc clock_port_driver { net depth } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    if { [clock_is_register $inst] } { return [list $inst] }
    if { $depth > 0 && [clock_is_repeater $inst] } {
      foreach pin [$inst getITerms] {
        if { [$pin isInputSignal] && [$pin getNet] ne "NULL" } {
          return [clock_port_driver [$pin getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return {}
}

# The leaf net below net, through repeaters but not gates, whose driver lies
# nearest to the pin.
proc clock_nearest_leaf { net iterm } {
  lassign [$iterm getAvgXY] ok x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set best ""
  set best_distance 1e30
  set nets [list $net]
  set seen {}
  while { [llength $nets] } {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$current getName]] } { continue }
    dict set seen [$current getName] 1
    set registers 0
    set driver ""
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      if { [$iterm isOutputSignal] } { set driver $load; continue }
      if { ![$iterm isInputSignal] } { continue }
      if { [clock_is_register $load] } {
        incr registers
      } elseif { [clock_is_repeater $load] } {
        lappend nets [[$load getFirstOutput] getNet]
      }
    }
    if { $registers && $driver ne "" } {
      lassign [clock_location $driver] driver_x driver_y
      set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
      if { $distance < $best_distance } {
        set best $current
        set best_distance $distance
      }
    }
  }
  return $best
}

# A delay buffer right in front of inst.
proc clock_delay_before { inst cell name point } {
  set inserted [insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/A] \
    -location $point -buffer_name $name -net_name $name]
  return [[ord::get_db_block] findInst [get_full_name $inserted]]
}

# Takes out a delay buffer that clock_delay_before put in.
proc clock_delay_remove { delay } {
  set input [[$delay findITerm A] getNet]
  set output [[$delay getFirstOutput] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $delay } { lappend loads $iterm }
  }
  odb::dbInst_destroy $delay
  foreach iterm $loads { $iterm connect $input }
  odb::dbNet_destroy $output
}

# Midway between the earliest and the latest late arrival.
proc clock_middle { pins } {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]
}

proc clock_mean { pins } {
  set sum 0.0
  foreach pin $pins { set sum [expr { $sum + [get_property $pin arrival_max_rise] }] }
  return [expr { $sum / [llength $pins] }]
}

# Register clock pins on the paths between each pair of the given divided
# clocks, by clock.
proc clock_crossing_pins { gates } {
  set found {}
  foreach gate $gates { dict set found $gate {} }
  foreach launch $gates {
    foreach capture $gates {
      if { $launch eq $capture } { continue }
      set from [get_clocks [clock_name $launch]]
      set to [get_clocks [clock_name $capture]]
      foreach path [find_timing_paths -from $from -to $to -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set start [clock_pin_of [get_property $path startpoint]]
        set end [clock_pin_of [get_property $path endpoint]]
        if { $start ne "" } { dict lappend found $launch [get_full_name $start] }
        if { $end ne "" } { dict lappend found $capture [get_full_name $end] }
      }
    }
  }
  dict for { gate pins } $found {
    set unique [lsort -unique $pins]
    utl::info FLW 935 "[clock_name $gate]: [llength $unique] registers on crossing paths"
    dict set found $gate [get_pins $unique]
  }
  return $found
}

proc clock_name { gate } {
  return [expr { $gate eq "fast" ? "clk_fast" : "clk_$gate" }]
}

proc clock_pin_of { pin } {
  if { [get_property $pin is_port] } { return "" }
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if { [llength $clock_pin] == 0 } { return "" }
  return $clock_pin
}

# Clock pins of the macros, as timer pins.
proc clock_macro_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] eq "CLOCK" || [string match -nocase *clk [$mterm getName]] } {
        lappend pins [get_pins [$inst getName]/[$mterm getName]]
      }
    }
  }
  return $pins
}

# The memories' typical view at SS, against the kit's own flops, may hold up to
# the SS margin more than it says. The repair works at FF, so the SS slack at
# the macro inputs is checked here.
proc clock_memory_margin_check { corner margin applied } {
  set needed [expr { $margin - $applied }]
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set paths [find_timing_paths -corner $corner -path_delay min -to $inputs -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } { utl::error FLW 941 "No hold path ends at a memory input" }
  set slack [expr { [[lindex $paths 0] slack] * 1e12 }]
  utl::info FLW 942 [format "Memory inputs at %s: worst hold slack %.1f ps, %.1f ps needed" $corner $slack $needed]
  if { $slack < $needed } {
    utl::error FLW 943 [format "Memory inputs at %s miss the memory hold margin by %.1f ps" $corner [expr { $needed - $slack }]]
  }
}

# The net that many repeater levels above net, stopping below a gate or the
# root.
proc clock_ancestor { net levels } {
  for { set level 0 } { $level < $levels } { incr level } {
    set driver [$net getFirstDriverInst]
    if { $driver eq "NULL" || ![clock_is_repeater $driver] } { break }
    set input [$driver findITerm A]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } { break }
    set net [$input getNet]
  }
  return $net
}
