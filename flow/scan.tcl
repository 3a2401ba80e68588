# SCAN SWAP AND STITCH
# Every flop becomes its scan twin (SDFH for DFFHQN, SDFL for DFFLQN), keeping
# its name and nets. The twins have only QN, so a shifted bit is inverted at
# every stage; the chain file gives each register's polarity.

proc scan_twin { master } {
  if { [regexp {^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$} [$master getName] -> edge drive vt] } {
    return [[ord::get_db] findMaster SDF${edge}x${drive}${vt}]
  }
  return NULL
}

proc scan_enable_net { block } {
  set net [[$block findBTerm scan_en] getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $net
  }
  return $net
}

proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set enable [scan_enable_net $block]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![string match DFF* [$master getName]] } { continue }
    set twin [scan_twin $master]
    if { $twin eq "NULL" } {
      lappend left "[$inst getName] ([$master getName])"
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in { POWER GROUND } } { continue }
      if { [$iterm getNet] ne "NULL" } { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin $name]
    dict for { pin net } $nets { [$new findITerm $pin] connect $net }
    [$new findITerm SE] connect $enable
    if { $status ne "NONE" } {
      $new setLocation {*}$location
      $new setPlacementStatus $status
    }
    incr swapped
  }
  if { [llength $left] } {
    utl::error FLW 901 "Flops without a scan twin: [join [lrange $left 0 9] {, }]"
  }

  # clock gates: the test enable must be scan_en
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } { continue }
    set pin [$inst findITerm SE]
    if { [$pin getNet] eq "NULL" } {
      $pin connect $enable
    } elseif { [$pin getNet] ne $enable } {
      utl::warn FLW 902 "Clock gate [$inst getName] has SE on [[$pin getNet] getName], not scan_en"
    }
  }
  utl::info FLW 903 "Scan swap: $swapped flops"
  return $swapped
}

# CLOCK DOMAINS
proc scan_clocks { inst } {
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if { $pin eq "NULL" || $pin eq "" } { return {} }
  return [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
}

# A first synchronizer stage reads, through a few gates at most (its reset
# or enable), a register of the other clock domain.
proc scan_cone_registers { net depth } {
  set found {}
  if { $net eq "NULL" || $depth < 0 } { return $found }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set driver [$iterm getInst]
    if { [regexp {^(SDF|DFF)} [[$driver getMaster] getName]] } {
      lappend found [$driver getName]
    } else {
      foreach pin [$driver getITerms] {
        if { [$pin isInputSignal] } { lappend found {*}[scan_cone_registers [$pin getNet] [expr { $depth - 1 }]] }
      }
    }
  }
  return $found
}

proc scan_first_stage { inst domain_of } {
  set own [dict get $domain_of [$inst getName]]
  foreach driver [scan_cone_registers [[$inst findITerm D] getNet] 3] {
    if { [dict exists $domain_of $driver] && [dict get $domain_of $driver] ne $own } { return 1 }
  }
  return 0
}

# Serpentine order in bands about as high as the mean spacing of the flops,
# so that neighbours on a chain are neighbours on the die.
proc scan_order { insts } {
  if { [llength $insts] == 0 } { return {} }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area [expr { double([$core dx]) * [$core dy] }]
  set band [expr { max(1, int(sqrt($area / [llength $insts]) * 4)) }]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr { $y / $band }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }]
}

proc scan_net_of { block iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that nothing reads any more, with the cells that only drove it.
proc scan_remove_dead { net } {
  if { [llength [$net getBTerms]] } { return }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { return }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] ne "NULL" } { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { scan_remove_dead $input }
}

proc scan_stitch { chain_count { capture_clock clk_cap } } {
  set block [ord::get_db_block]
  set capture {}
  set core {}
  set domain_of {}
  foreach inst [$block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } { continue }
    set clocks [scan_clocks $inst]
    if { [llength $clocks] == 0 } {
      utl::error FLW 904 "Scan flop [$inst getName] has no clock"
    }
    if { $capture_clock in $clocks } {
      lappend capture $inst
      dict set domain_of [$inst getName] capture
    } else {
      lappend core $inst
      dict set domain_of [$inst getName] core
    }
  }

  # chain 0 takes the capture clock alone, the others share the rest evenly
  set chains [list [scan_order $capture]]
  set ordered [scan_order $core]
  set others [expr { $chain_count - 1 }]
  set total [llength $ordered]
  for { set i 0 } { $i < $others } { incr i } {
    set first [expr { $i * $total / $others }]
    set last [expr { ($i + 1) * $total / $others - 1 }]
    lappend chains [lrange $ordered $first $last]
  }

  # Rising-edge flops go first, so a falling-edge flop never feeds a rising one
  # and no lockup latch is needed. A chain must not end on a first synchronizer stage.
  for { set c 0 } { $c < $chain_count } { incr c } {
    set chain [lindex $chains $c]
    set rising {}
    set falling {}
    foreach inst $chain {
      if { [string match SDFL* [[$inst getMaster] getName]] } { lappend falling $inst } else { lappend rising $inst }
    }
    set chain [concat $rising $falling]
    set length [llength $chain]
    for { set k [expr { $length - 1 }] } { $k > 0 && [scan_first_stage [lindex $chain $k] $domain_of] } { incr k -1 } {}
    if { $k != $length - 1 } {
      set chain [concat [lrange $chain 0 [expr { $k - 1 }]] [lrange $chain [expr { $k + 1 }] end] [list [lindex $chain $k]]]
    }
    if { $length == 0 } { utl::error FLW 905 "Scan chain $c is empty" }

    set input [$block findBTerm "scan_in\[$c\]"]
    set output [$block findBTerm "scan_out\[$c\]"]
    set previous [$input getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$c\]"]
      $input connect $previous
    }
    set position 0
    foreach inst $chain {
      set si [$inst findITerm SI]
      if { [$si getNet] ne "NULL" } { $si disconnect }
      $si connect $previous
      set previous [scan_net_of $block [$inst findITerm QN]]
      incr position
    }

    # the RTL ties scan_out low: drop the tie and drive the port from the chain
    set tied [$output getNet]
    if { $tied ne "NULL" } {
      $output disconnect
      scan_remove_dead $tied
    }
    $output connect $previous
    utl::info FLW 906 "Scan chain $c: $length flops"
  }
}

# CHAIN LIST
# Traced on the final netlist, through the buffers and inverters that repair
# put in. The invert column tells whether the register holds the complement
# of the bit shifted in at scan_in.
proc scan_next { net } {
  set found {}
  set inverted 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      lappend found [list $inst 0]
    } elseif { [regexp {^(CK)?(BUF|INV)|^HB} $master] } {
      set output [[$inst getFirstOutput] getNet]
      if { $output eq "NULL" } { continue }
      foreach item [scan_next $output] {
        lassign $item next flips
        lappend found [list $next [expr { $flips + [regexp {^(CK)?INV} $master] }]]
      }
    }
  }
  return $found
}

proc scan_reaches { net target } {
  if { $net eq $target } { return 1 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(CK)?(BUF|INV)|^HB} [[$inst getMaster] getName]] } {
      set output [[$inst getFirstOutput] getNet]
      if { $output ne "NULL" && [scan_reaches $output $target] } { return 1 }
    }
  }
  return 0
}

proc scan_write_chains { chain_count chain_file } {
  set block [ord::get_db_block]
  set out [open $chain_file w]
  puts $out "# chain position register invert clock"
  for { set c 0 } { $c < $chain_count } { incr c } {
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    set flips 0
    set position 0
    while { 1 } {
      set next [scan_next $net]
      if { [llength $next] != 1 } { break }
      lassign [lindex $next 0] inst more
      set flips [expr { $flips + $more }]
      # the register holds the complement of QN, and QN passes on the inverse of SI
      puts $out "$c $position [string map {\\ {}} [$inst getName]] [expr { $flips % 2 }] [join [scan_clocks $inst] ,]"
      set flips [expr { $flips + 1 }]
      set net [[$inst findITerm QN] getNet]
      incr position
    }
    if { ![scan_reaches $net [[$block findBTerm "scan_out\[$c\]"] getNet]] } {
      close $out
      utl::error FLW 907 "Scan chain $c breaks after position $position"
    }
    puts $out "$c $position scan_out\[$c\] [expr { $flips % 2 }] -"
  }
  close $out
}

# CHAIN ORDER BY CLOCK LEAF
# Once the tree stands, each chain keeps its flops but visits them leaf by leaf,
# from the latest clock arrival to the earliest, so that no scan input is
# clocked after the flop that feeds it by more than the spread inside one
# leaf. Shift has ten nanoseconds for every hop, so the longer hops cost no
# setup. The arrivals are the late ones of the flow's timing session.
proc scan_chain_members { block c } {
  set net [[$block findBTerm "scan_in\[$c\]"] getNet]
  set members {}
  set head ""
  while { 1 } {
    set next [scan_next $net]
    if { [llength $next] != 1 } { break }
    set inst [lindex [lindex $next 0] 0]
    if { $head eq "" } { set head [[$inst findITerm SI] getNet] }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  return [list $head $members $net]
}

proc scan_nearest_first { insts x y } {
  set ordered {}
  while { [llength $insts] } {
    set best 0
    set best_distance 1e30
    set index 0
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend ordered $inst
    lassign [$inst getLocation] x y
  }
  return $ordered
}

proc scan_order_by_leaf { insts } {
  set leaves {}
  foreach inst $insts {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for { leaf members } $leaves {
    set sum 0.0
    foreach inst $members { set sum [expr { $sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] }] }
    lappend keyed [list [expr { $sum / [llength $members] }] $members]
  }
  set ordered {}
  set x 0
  set y 0
  foreach item [lsort -real -decreasing -index 0 $keyed] {
    set members [scan_nearest_first [lindex $item 1] $x $y]
    lappend ordered {*}$members
    lassign [[lindex $members end] getLocation] x y
  }
  return $ordered
}

proc scan_restitch_by_leaf { chain_count } {
  set block [ord::get_db_block]
  set domain_of {}
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } { dict set domain_of [$inst getName] [scan_clocks $inst] }
  }
  for { set c 0 } { $c < $chain_count } { incr c } {
    lassign [scan_chain_members $block $c] head members tail
    set output [$block findBTerm "scan_out\[$c\]"]
    if { $head eq "" || ![scan_reaches $tail [$output getNet]] } {
      utl::error FLW 908 "Scan chain $c can't be traced before it is ordered again"
    }

    # rising-edge flops first, and no chain ends on a first synchronizer stage
    set rising {}
    set falling {}
    foreach inst $members {
      if { [string match SDFL* [[$inst getMaster] getName]] } { lappend falling $inst } else { lappend rising $inst }
    }
    set chain [concat [scan_order_by_leaf $rising] [scan_order_by_leaf $falling]]
    set length [llength $chain]

    # A chain of the synchronous clocks starts at a clk_fast flop. Its scan
    # input is timed as a clk_fast input, and a divided clock's larger setup
    # uncertainty at the first flop would not reach the timing views. The
    # latest clocked rising clk_fast flop goes first.
    if { $c != 0 && [dict get $domain_of [[lindex $chain 0] getName]] ne "clk_fast" } {
      set best -1
      set best_time -1e30
      for { set k 0 } { $k < $length } { incr k } {
        set inst [lindex $chain $k]
        if { [dict get $domain_of [$inst getName]] ne "clk_fast" || [string match SDFL* [[$inst getMaster] getName]] } { continue }
        set time [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if { $time > $best_time } {
          set best $k
          set best_time $time
        }
      }
      if { $best < 0 } { utl::error FLW 912 "Scan chain $c has no rising clk_fast flop to start at" }
      set chain [concat [list [lindex $chain $best]] [lreplace $chain $best $best]]
    }
    for { set k [expr { $length - 1 }] } { $k > 0 && [scan_first_stage [lindex $chain $k] $domain_of] } { incr k -1 } {}
    if { $k != $length - 1 } {
      set chain [concat [lrange $chain 0 [expr { $k - 1 }]] [lrange $chain [expr { $k + 1 }] end] [list [lindex $chain $k]]]
    }

    # Only the port's own buffer moves to the new tail. Buffers between the old
    # tail and that buffer may also drive functional loads, so they stay.
    set old_inputs {}
    foreach inst $members {
      set si [$inst findITerm SI]
      lappend old_inputs [[$si getNet] getName]
      $si disconnect
    }
    set port_net [$output getNet]
    set port_driver [[$port_net getFirstOutput] getInst]
    foreach iterm [$port_net getITerms] {
      if { [$iterm isInputSignal] } { utl::error FLW 910 "scan_out\[$c\] also drives [[$iterm getInst] getName]" }
    }
    set previous $head
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [scan_net_of $block [$inst findITerm QN]]
    }
    if { [lsearch -exact $members $port_driver] >= 0 } {
      $output disconnect
      $output connect $previous
    } else {
      set port_input [$port_driver findITerm A]
      if { $port_input eq "NULL" || ![clock_is_repeater $port_driver] } {
        utl::error FLW 911 "scan_out\[$c\] is driven by [$port_driver getName], not by a buffer or a scan flop"
      }
      lappend old_inputs [[$port_input getNet] getName]
      $port_input disconnect
      $port_input connect $previous
    }
    foreach name [lsort -unique $old_inputs] {
      set net [$block findNet $name]
      if { $net ne "NULL" && $net ne $head } { scan_remove_dead $net }
    }
    utl::info FLW 909 "Scan chain $c: $length flops ordered by clock leaf"
  }
}
