# FINDING CELLS
proc instance { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } { error "ECO: no instance $name" }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } { error "ECO: [$inst getName]/$pin is not connected" }
  return $net
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  error "ECO: net [$net getName] has no driver"
}

proc loads { net } {
  set result {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend result $iterm }
  }
  return $result
}

proc expect_master { inst pattern } {
  set master [[$inst getMaster] getName]
  if { ![string match $pattern $master] } {
    error "ECO: [$inst getName] is $master, not $pattern"
  }
}

# EDITS
# Each new cell starts on the cell that it joins, and legalization then puts
# it in the nearest free sites.
proc add_cell { master name beside } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set box [$beside getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

proc add_net { name } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } { $iterm disconnect }
  $iterm connect $net
}

# Puts an AND2 with the inverted invalidate-all between a net and the given loads.
proc gate_loads { net load_iterms name beside } {
  set gated [add_net ${name}_gated]
  set gate [add_cell AND2x2_ASAP7_75t_R $name $beside]
  connect $gate A $net
  connect $gate B $::all_n
  connect $gate Y $gated
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $gated
  }
  return $gate
}

# THE TYPE 4 DECODE
# invalidate_command takes an AND4 of an AND3 and three type bits. The AND3
# holds the inverted bit 32 of the buffer entry (packet bit 60), the inverted
# reset and the take term, which is the buffer's not-empty term for any type
# with bit 34 set.
set invalidate [instance {u_parser.invalidate_command$_DFF_P_}]
expect_master $invalidate SDFHx1_*
set decode [driver [pin_net $invalidate D]]
expect_master $decode AND4x1_*
set front [driver [pin_net $decode A]]
expect_master $front AND3x1_*
set bit32_inverter [driver [pin_net $front A]]
expect_master $bit32_inverter INVx*
set bit32 [pin_net $bit32_inverter A]
set invalidate_n [pin_net $invalidate QN]

# NEW REGISTER
set all_register [add_cell SDFHx1_ASAP7_75t_R {u_parser.invalidate_all_command$_DFF_P_} $invalidate]
set all_front [add_cell AND3x1_ASAP7_75t_R eco_invalidate_all_front $front]
set all_decode [add_cell AND4x1_ASAP7_75t_R eco_invalidate_all_decode $decode]
set all_front_net [add_net eco_invalidate_all_partial]
set all_next [add_net eco_invalidate_all_next]
set ::all_n [add_net eco_invalidate_all_n]

connect $all_front A $bit32
connect $all_front B [pin_net $front B]
connect $all_front C [pin_net $front C]
connect $all_front Y $all_front_net
connect $all_decode A $all_front_net
foreach pin { B C D } { connect $all_decode $pin [pin_net $decode $pin] }
connect $all_decode Y $all_next
connect $all_register D $all_next
connect $all_register CLK [pin_net $invalidate CLK]
connect $all_register QN $::all_n

# SCAN
# The new register goes into the chain directly behind invalidate_command.
set next_in_chain {}
foreach iterm [loads $invalidate_n] {
  if { [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI" } { lappend next_in_chain $iterm }
}
if { [llength $next_in_chain] != 1 } { error "ECO: invalidate_command feeds [llength $next_in_chain] scan inputs" }
set next_in_chain [lindex $next_in_chain 0]
connect $all_register SE [pin_net $invalidate SE]
connect $all_register SI $invalidate_n
$next_in_chain disconnect
$next_in_chain connect $::all_n
puts "ECO scan: [[$next_in_chain getInst] getName] now follows the new register"

# CANCEL AND STORED TAPS
# Two AO221 gates take the inverted invalidate_command into an OR5 of the
# ONU compare: with burst_onu for the cancel term, and with bank_onu[0] for
# the stored-taps term. Each OR5 output is gated behind its OR5.
set stored_used [instance {u_sequencer.stored_used$_DFFE_PP_}]
set stored_gate [driver [pin_net $stored_used D]]
set stored_inputs {}
foreach iterm [$stored_gate getITerms] {
  if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { lappend stored_inputs [[$iterm getNet] getName] }
}
set cancel_found 0
set stored_found 0
foreach iterm [loads $invalidate_n] {
  set inst [$iterm getInst]
  if { ![string match AO221x* [[$inst getMaster] getName]] } { continue }
  set compare [pin_net $inst Y]
  set or5_loads [loads $compare]
  if { [llength $or5_loads] != 1 } { error "ECO: [$inst getName] drives [llength $or5_loads] loads" }
  set or5 [[lindex $or5_loads 0] getInst]
  expect_master $or5 OR5x*
  set term [pin_net $or5 Y]
  if { [lsearch -exact $stored_inputs [$term getName]] >= 0 } {
    gate_loads $term [loads $term] eco_stored_used_gate $or5
    incr stored_found
  } else {
    gate_loads $term [loads $term] eco_cancel_gate $or5
    incr cancel_found
  }
}
if { $cancel_found != 1 || $stored_found != 1 } {
  error "ECO: found $cancel_found cancel and $stored_found stored-taps terms, not one each"
}

# VALID BITS
for { set onu 0 } { $onu < 64 } { incr onu } {
  set valid [instance "u_sequencer.onu_valid\[$onu\]\$_DFFE_PP_"]
  set next [pin_net $valid D]
  gate_loads $next [list [$valid findITerm D]] eco_valid_clear_$onu $valid
}

puts "ECO netlist: [llength $::eco_cells] cells added"
