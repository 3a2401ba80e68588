proc fail { message } {
  puts "IR LAYERS FAIL: $message"
  exit 1
}

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  if { $default eq "" } { fail "$name is not set" }
  return $default
}

# INPUTS
set design [setting DESIGN]
set power_file [setting POWER]
set net_name [setting NET]
set voltage_file [setting VOLTAGE_FILE]
set ideal [setting IDEAL none]
set volts [setting VOLTS 0.7]
foreach file [list $design $power_file] {
  if { ![file readable $file] } { fail "$file can't be read" }
}

set platform [setting FLOW_HOME]/platforms/asap7
# The timer takes its units from a library.
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { R L SL } { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $design

# GRID UNDER TRIAL
# The supply wiring and pins of the layout are replaced by the grid of the
# given scripts, so that a grid can be judged on a placement that was built
# with another one. Signal wires are left as they are.
set grid [setting GRID none]
if { $grid ne "none" } {
  foreach name { VDD VSS } {
    set supply [[ord::get_db_block] findNet $name]
    foreach wire [$supply getSWires] { odb::dbSWire_destroy $wire }
    foreach port [$supply getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
  }
  source [file join $grid pdn.tcl]
  pdngen
  source [file join $grid pdn_done.tcl]
}

# LAYER RESISTANCE
# The platform's figures, per micron of minimum width. It gives M8 and M9 none,
# so they take M7's sheet resistance, and V9 takes V8's.
source $platform/setRC.tcl
set tech [ord::get_db_tech]
set m7_sheet [expr { 1.25311e-2 * [[$tech findLayer M7] getWidth] / [$tech getDbUnitsPerMicron] }]
foreach layer { M8 M9 } {
  set width [expr { double([[$tech findLayer $layer] getWidth]) / [$tech getDbUnitsPerMicron] }]
  set_layer_rc -layer $layer -resistance [expr { $m7_sheet / $width }]
}
set_layer_rc -via V9 -resistance 6.30E-03

# A layer named in IDEAL conducts almost freely, so the drop that remains
# is what the other layers add.
if { $ideal ne "none" } {
  foreach layer $ideal {
    if { [$tech findLayer $layer] eq "NULL" } { fail "no layer $layer" }
    if { [string match V* $layer] } {
      set_layer_rc -via $layer -resistance 1e-9
    } else {
      set_layer_rc -layer $layer -resistance 1e-9
    }
  }
}

# INSTANCE POWER
# Each instance takes its power from the sign-off power report. An instance
# that the report does not name takes the mean of its master there, and each
# macro gets the power that the limits add to its own view.
set channel [open $power_file]
gets $channel
set by_name {}
set by_master {}
while { [gets $channel line] >= 0 } {
  lassign [split $line \t] name master internal switching leakage total
  if { ![string is double -strict $total] } { fail "unparsed line in $power_file: $line" }
  dict set by_name [string map {\\ {}} $name] $total
  dict lappend by_master $master $total
}
close $channel

set added [dict create fakeregfile_128x64 [setting MACRO_MW_fakeregfile_128x64] fakeram7_64x256 [setting MACRO_MW_fakeram7_64x256]]
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set named 0.0
set estimated 0.0
set count_estimated 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if { [dict exists $by_name $name] } {
    set watts [dict get $by_name $name]
    set named [expr { $named + $watts }]
  } elseif { [dict exists $by_master $master] } {
    set values [dict get $by_master $master]
    set watts [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    set estimated [expr { $estimated + $watts }]
    incr count_estimated
  } else {
    continue
  }
  if { [dict exists $added $master] } { set watts [expr { $watts + [dict get $added $master] * 1e-3 }] }
  psm::set_inst_power $inst $scene $watts
}
puts [format "power: %.2f mW from the report by name, %.2f mW by master for %d instances" \
  [expr { $named * 1e3 }] [expr { $estimated * 1e3 }] $count_estimated]

# SOLVE
foreach other [$block getNets] {
  if { [$other getSigType] eq "POWER" } { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if { [$other getSigType] eq "GROUND" } { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}
if { [catch { analyze_power_grid -net $net_name -voltage_file $voltage_file } message] } {
  fail "the solver stops: $message"
}
if { ![file exists $voltage_file] } { fail "no $voltage_file" }
puts "IR LAYERS DONE: $net_name ideal $ideal"
