proc fail { message } {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  if { $default eq "" } { fail "$name is not set" }
  return $default
}

# INPUTS
set design [setting DESIGN]
set corner [setting CORNER]
set sdc [setting SDC constraints/func.sdc]
set parasitics [setting PARASITICS extract]
foreach file [list $design $sdc] {
  if { ![file readable $file] } { fail "$file can't be read" }
}
switch $corner {
  slow { set tag SS }
  typical { set tag TT }
  fast { set tag FF }
  default { fail "CORNER is $corner, not slow, typical or fast" }
}

# LIMITS
# Insertion delay and skew are taken midway between the early and the late
# arrival, so the derates do not count. Slew is judged at the typical corner.
set insertion_limit { clk_fast 350 clk_cap 350 clk_half 420 clk_quarter 420 }
set skew_limit 80.0
set port_limit 30.0
set slew_limit 60.0

# LIBRARIES AND LAYOUT
# Both memories have a typical view only, so it serves at every corner.
set platform [setting FLOW_HOME]/platforms/asap7
foreach vt { LVT RVT SLVT } {
  foreach group { AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 } {
    lassign [split $group _] kind date
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_${date}.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt { R L SL } { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $design

source $platform/setRC.tcl
switch $parasitics {
  placement { estimate_parasitics -placement }
  extract {
    # The timer sees extracted parasitics only once they are read back.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [setting TMPDIR /tmp] clock_report_[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
  default { read_spef $parasitics }
}

set ::clock_tree_built 1
if { [catch { source $sdc } message] } { fail "$sdc stops: $message" }
set_propagated_clock [all_clocks]

# SINK LATENCIES
# Rising-edge registers and the macros' clock pins. Clock gates are no sinks of
# the tree.
set latency {}
foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $pin lib_pin_name] ne "CLK" } { continue }
  if { [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]] } { continue }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } { continue }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early eq "" || $late eq "" } { fail "[get_full_name $pin] has no clock arrival" }
  dict set latency [get_name $clocks] [get_full_name $cell] [expr { ($early + $late) / 2 }]
  dict set clock_pin [get_full_name $cell] $pin
}

set macros {}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 } { continue }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early eq "" || $late eq "" } { fail "[get_full_name $pin] has no clock arrival" }
    dict set latency [get_name $clocks] [get_full_name $pin] [expr { ($early + $late) / 2 }]
    dict set clock_pin [get_full_name $pin] $pin
    dict set macro_pins [get_full_name $pin] 1
    dict incr macros [get_name $clocks]
  }
}
if { [dict size $macros] == 0 } { fail "no macro clock pin has a clock" }

proc mean { values } { expr { [tcl::mathop::+ {*}$values] / [llength $values] } }

# PORT REGISTERS
# Registers that start or end a path at a data port.
set port_registers {}
set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs] { get_name $port }] clk_*]
foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if { ![get_property $pin is_port] } { dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1 }
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end startpoint]
  if { ![get_property $pin is_port] } { dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1 }
}

# FIGURES BY CLOCK
set misses {}
puts [format "%-12s %7s %7s %9s %9s %9s %9s %7s %11s %11s" clock sinks macros min_ps mean_ps max_ps skew_ps ports port_min_ps port_max_ps]
foreach clock { clk_fast clk_half clk_quarter clk_cap } {
  if { ![dict exists $latency $clock] } {
    lappend misses "$clock reaches no register"
    continue
  }
  set times [dict get $latency $clock]
  set values [dict values $times]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  # the port budgets count from the registers' mean, as sign-off's do
  set average [mean [dict values [dict filter $times script { sink time } { expr { ![dict exists $macro_pins $sink] } }]]]
  set skew [expr { $high - $low }]
  set offsets {}
  dict for { register time } $times {
    if { [dict exists $port_registers $register] } { lappend offsets [expr { $time - $average }] }
  }
  set port_low [expr { [llength $offsets] ? [tcl::mathfunc::min {*}$offsets] : 0.0 }]
  set port_high [expr { [llength $offsets] ? [tcl::mathfunc::max {*}$offsets] : 0.0 }]
  set macro_count [expr { [dict exists $macros $clock] ? [dict get $macros $clock] : 0 }]
  puts [format "%-12s %7d %7d %9.1f %9.1f %9.1f %9.1f %7d %11.1f %11.1f" $clock [llength $values] $macro_count \
    $low $average $high $skew [llength $offsets] $port_low $port_high]

  if { $skew > $skew_limit } { lappend misses [format "%s skew %.1f ps over %.0f" $clock $skew $skew_limit] }
  if { $corner eq "slow" && $high > [dict get $insertion_limit $clock] } {
    lappend misses [format "%s insertion delay %.1f ps over %d" $clock $high [dict get $insertion_limit $clock]]
  }
  if { $corner ne "typical" && max(abs($port_low), abs($port_high)) > $port_limit } {
    lappend misses [format "%s port registers %.1f to %.1f ps from the mean, over %.0f" $clock $port_low $port_high $port_limit]
  }
}

# CLOCK SLEW AT THE REGISTERS
if { $corner eq "typical" } {
  set worst 0.0
  set worst_pin ""
  dict for { clock times } $latency {
    foreach register [dict keys $times] {
      set pin [dict get $clock_pin $register]
      set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
      if { $slew > $worst } {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "largest clock slew at a register %.1f ps (%s)" $worst $worst_pin]
  if { $worst > $slew_limit } { lappend misses [format "clock slew %.1f ps at %s over %.0f" $worst $worst_pin $slew_limit] }
}

if { [llength $misses] } { fail "at $corner:\n  [join $misses "\n  "]" }
puts "CLOCK REPORT PASS: skew, insertion delay, port registers[expr { $corner eq "typical" ? " and slew" : "" }] within limits at $corner"
