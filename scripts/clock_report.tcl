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
# In shift the report compares its registers with those that the function
# run at the same corner listed in SINKS.
set design [setting DESIGN]
set corner [setting CORNER]
set mode [setting MODE function]
switch $mode {
  function {
    set sdc [setting SDC constraints/func.sdc]
    set sink_list [expr { [info exists ::env(SINKS)] ? $::env(SINKS) : "" }]
    set inputs [list $design $sdc]
  }
  shift {
    set sdc [setting SDC constraints/shift.sdc]
    set sink_list [setting SINKS]
    set inputs [list $design $sdc $sink_list]
  }
  default { fail "MODE is $mode, not function or shift" }
}
set parasitics [setting PARASITICS extract]
foreach file $inputs {
  if { ![file readable $file] } { fail "$file can't be read" }
}
switch $corner {
  slow { set tag SS }
  typical { set tag TT }
  fast { set tag FF }
  default { fail "CORNER is $corner, not slow, typical or fast" }
}
if { $mode eq "shift" && $corner eq "typical" } { fail "shift is reported at slow and fast only" }

# LIMITS
# Insertion delay and skew are taken midway between the early and the late
# arrival, so the derates do not count. Slew is judged at the typical corner.
set insertion_limit { clk_fast 350 clk_cap 350 clk_half 420 clk_quarter 420 }
set skew_limit 80.0
set port_limit 30.0
set slew_limit 60.0

# LIBRARIES AND LAYOUT
# With scan_en and scan_mode held high, the clock gates' conditional arcs pass
# no rising edge in the timer, and the registers behind them go untimed in
# shift. The shift run therefore reads a copy of the sequential cells with
# that condition taken out, made in TMPDIR and deleted once read. KIT_CELLS=1
# keeps the kit's own cells.
set open_gates [expr { $mode eq "shift" && ![setting KIT_CELLS 0] }]
set cells [file join [setting TMPDIR /tmp] clock_report_[pid]_cells]
set platform [setting FLOW_HOME]/platforms/asap7
foreach vt { LVT RVT SLVT } {
  foreach group { AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 } {
    lassign [split $group _] kind date
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_${date}.lib.gz
  }
  set file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  if { $open_gates } {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set condition {when : "(ENA) + (!ENA * SE)";}
    if { [string first $condition $text] < 0 } { fail "$file has no clock gate condition to take out" }
    file mkdir $cells
    set file $cells/[file tail $file]
    set channel [open $file w]
    puts -nonewline $channel [string map [list $condition ""] $text]
    close $channel
  }
  read_liberty $file
}
file delete -force $cells
# Both memories have a typical view only, so it serves at every corner.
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
# the tree. A sink without a finite arrival stops the function run, while in
# shift it is left out and found missing against the function list.
proc midpoint { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if { ![string is double -strict $time] || abs($time) > 1e6 } {
      if { $::mode eq "function" } { fail "[get_full_name $pin] has no clock arrival" }
      return ""
    }
  }
  expr { ($early + $late) / 2 }
}

set latency {}
set registers {}
foreach pin [all_registers -clock_pins -rise_clock [all_clocks]] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $pin lib_pin_name] ne "CLK" } { continue }
  if { [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]] } { continue }
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } { continue }
  set time [midpoint $pin]
  if { $time eq "" } { continue }
  dict set latency [get_name $clocks] [get_full_name $cell] $time
  dict set clock_pin [get_full_name $cell] $pin
  dict set registers [get_full_name $cell] 1
}

set macros {}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 } { continue }
    set time [midpoint $pin]
    if { $time eq "" } { continue }
    dict set latency [get_name $clocks] [get_full_name $pin] $time
    dict set clock_pin [get_full_name $pin] $pin
    dict set macro_pins [get_full_name $pin] 1
    dict incr macros [get_name $clocks]
  }
}
if { $mode eq "function" && [dict size $macros] == 0 } { fail "no macro clock pin has a clock" }

proc mean { values } { expr { [tcl::mathop::+ {*}$values] / [llength $values] } }

# SHIFT
# scan_clk is the one domain in shift. Every register and macro clock pin that
# is timed in function must be timed on it.
if { $mode eq "shift" } {
  set channel [open $sink_list]
  set listed {}
  foreach line [split [read $channel] \n] {
    if { $line eq "" } { continue }
    if { ![string is list $line] || [llength $line] != 2 || [lindex $line 0] ni { register macro } } { fail "$sink_list has an unknown line: $line" }
    dict lappend listed {*}$line
  }
  close $channel
  foreach kind { register macro } {
    if { ![dict exists $listed $kind] } { fail "$sink_list lists no $kind" }
  }
  set function_registers [dict get $listed register]
  set function_macros [dict get $listed macro]

  set netlist_registers 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if { [get_property $pin lib_pin_name] ne "CLK" } { continue }
    if { [string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]] } { continue }
    incr netlist_registers
  }

  set misses {}
  foreach clock [dict keys $latency] {
    if { $clock ne "scan_clk" } { lappend misses "$clock reaches a sink in shift" }
  }
  set times [expr { [dict exists $latency scan_clk] ? [dict get $latency scan_clk] : {} }]
  set register_times [dict values [dict filter $times script { sink time } { expr { ![dict exists $macro_pins $sink] } }]]
  if { ![llength $register_times] } { fail "in shift at $corner: scan_clk reaches no register" }
  set order [lsort -real -stride 2 -index 1 $times]
  lassign [lrange $order 0 1] earliest low
  lassign [lrange $order end-1 end] latest high
  set skew [expr { $high - $low }]
  set average [mean $register_times]
  set macro_count [expr { [dict exists $macros scan_clk] ? [dict get $macros scan_clk] : 0 }]
  puts [format "%-12s %7s %7s %9s %9s %9s %9s" clock sinks macros min_ps mean_ps max_ps skew_ps]
  puts [format "%-12s %7d %7d %9.1f %9.1f %9.1f %9.1f" scan_clk [dict size $times] $macro_count $low $average $high $skew]
  puts [format "earliest sink %s at %.1f ps" [get_full_name [dict get $clock_pin $earliest]] $low]
  puts [format "latest sink %s at %.1f ps" [get_full_name [dict get $clock_pin $latest]] $high]
  puts [format "skew among the registers alone %.1f ps" \
    [expr { [tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times] }]]
  puts [format "registers timed %d in shift, %d in function, %d in the netlist" \
    [dict size $registers] [llength $function_registers] $netlist_registers]
  puts [format "macro clock pins %d in shift, %d in function" [dict size $macro_pins] [llength $function_macros]]

  if { $skew > $skew_limit } { lappend misses [format "scan_clk skew %.1f ps over %.0f" $skew $skew_limit] }
  foreach { kind timed listed } [list registers $registers $function_registers "macro clock pins" $macro_pins $function_macros] {
    set untimed {}
    foreach sink $listed {
      if { ![dict exists $timed $sink] } { lappend untimed $sink }
    }
    if { [llength $untimed] } {
      lappend misses [format "%s timed in shift, fewer than in function: %d of %d have no scan_clk arrival (%s)" \
        $kind [llength $untimed] [llength $listed] [join [lrange $untimed 0 2] ", "]]
    }
  }

  if { [llength $misses] } { fail "in shift at $corner:\n  [join $misses "\n  "]" }
  puts "CLOCK REPORT PASS: scan_clk skew and the timed registers within limits in shift at $corner"
  exit 0
}

if { $sink_list ne "" } {
  set channel [open $sink_list w]
  foreach register [dict keys $registers] { puts $channel [list register $register] }
  foreach pin [dict keys $macro_pins] { puts $channel [list macro $pin] }
  close $channel
}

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
puts [format "registers timed %d, macro clock pins %d" [dict size $registers] [dict size $macro_pins]]

if { [llength $misses] } { fail "at $corner:\n  [join $misses "\n  "]" }
puts "CLOCK REPORT PASS: skew, insertion delay, port registers[expr { $corner eq "typical" ? " and slew" : "" }] within limits at $corner"
