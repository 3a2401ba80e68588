proc fail {message} {
    puts "TOP TRIAL FAIL: $message"
    exit 1
}

foreach name {CORNER TOP_TRIAL_DIR HANDOFF_LEF VIEW FLAT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CORNER)
set work $::env(TOP_TRIAL_DIR)
switch $corner {
    slow { set tag SS }
    fast { set tag FF }
    default { fail "CORNER is $corner, not slow or fast" }
}
foreach file [list $::env(VIEW) $::env(FLAT) $::env(HANDOFF_LEF) $work/top_trial.def] {
    if {![file readable $file]} { fail "$file can't be read" }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set common {clk_fast}
set groups {
    "north inputs" {mac_data mac_valid}
    "north output" {mac_ready}
    "east outputs" {tap_data tap_valid}
    "west inputs" {cap_data cap_valid cap_start}
    "resets" {rst_n cap_rst_n}
    "scan inputs" {scan_in}
    "scan outputs" {scan_out}
}

# LIBRARIES AND LAYOUT
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
read_liberty $::env(VIEW)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(HANDOFF_LEF)
read_def $work/top_trial.def

# The top port that carries a block pin in instance u_portN.
proc top_port {pin index} {
    if {[regexp {^(\w+)(\[\d+\])$} $pin -> name bit]} { return "${name}_$index$bit" }
    return "${pin}_$index"
}

proc top_ports {pins indices} {
    set names {}
    foreach index $indices { foreach pin $pins { lappend names [top_port $pin $index] } }
    get_ports [lsort -unique $names]
}

# CONSTRAINTS
# The block's own clocks, drivers, loads and port budgets, as its flat session
# recorded them, for every instance. clk_fast is one clock on the eight ports
# that stand for the leaves of the top's tree. Each instance has its own
# clk_cap, asynchronous to every other clock.
set rows {}
set channel [open $::env(FLAT)]
foreach line [split [read $channel] \n] {
    if {$line ne ""} { lappend rows [split $line \t] }
}
close $channel

set asynchronous {}
foreach row $rows {
    switch [lindex $row 0] {
        clock {
            lassign $row - name period targets
            if {$name in $common} {
                create_clock -name $name -period $period [top_ports $targets {0 1 2 3 4 5 6 7}]
            } else {
                for {set index 0} {$index < 8} {incr index} {
                    create_clock -name ${name}_$index -period $period [get_ports [top_port $targets $index]]
                    lappend asynchronous -group ${name}_$index
                }
            }
        }
        uncertainty {
            lassign $row - name side value
            set clocks [expr {$name in $common ? $name : [lmap index {0 1 2 3 4 5 6 7} { string cat ${name}_$index }]}]
            set_clock_uncertainty -$side $value [get_clocks $clocks]
        }
    }
}
set_clock_groups -asynchronous -group $common {*}$asynchronous
set_propagated_clock [all_clocks]

# The views' clock-to-output arcs are nominal, so every instance takes the
# block's own cell derates.
foreach row $rows {
    if {[lindex $row 0] eq "derate"} { set_timing_derate {*}[lindex $row 1] [get_cells u_port*] }
}

foreach row $rows {
    switch [lindex $row 0] {
        boundary {
            lassign $row - command options pins
            for {set index 0} {$index < 8} {incr index} { $command {*}$options [top_ports $pins $index] }
        }
        delay {
            lassign $row - pin direction clock side value effective
            for {set index 0} {$index < 8} {incr index} {
                set reference [expr {$clock in $common ? $clock : "${clock}_$index"}]
                set_${direction}_delay -clock $reference -$side -add_delay $effective [top_ports [list $pin] $index]
            }
        }
    }
}

# PORTS BY INSTANCE AND GROUP
proc worst {ports side} {
    set slack inf
    foreach direction {input output} where {-from -to} {
        set chosen [lsearch -all -inline -exact -index 1 [lmap port $ports { list $port [get_property $port direction] }] $direction]
        if {![llength $chosen]} continue
        foreach end [find_timing_paths $where [lmap entry $chosen { lindex $entry 0 }] -path_delay $side -group_path_count 1] {
            set value [expr {[$end slack] * 1e12}]
            if {abs($value) < 1e9 && ($slack eq "inf" || $value < $slack)} { set slack $value }
        }
    }
    expr {$slack eq "inf" ? "-" : [format %.1f $slack]}
}

set out [open $work/timing_$corner.txt w]
puts $out [format "%-8s %-5s %-13s %10s %10s" instance orient group setup_ps hold_ps]
set block [ord::get_db_block]
set failing 0
for {set index 0} {$index < 8} {incr index} {
    set orient [[$block findInst u_port$index] getOrient]
    foreach {group members} $groups {
        set mine {}
        foreach member $members {
            set name ${member}_$index
            # A bus pattern on a plain port stops the timer (stoi), so buses
            # are asked for only where the plain name finds nothing.
            set found [get_ports -quiet $name]
            if {![llength $found]} { set found [get_ports -quiet "$name\[*\]"] }
            lappend mine {*}$found
        }
        set setup [worst $mine max]
        set hold [worst $mine min]
        foreach value [list $setup $hold] { if {$value ne "-" && $value < 0} { incr failing } }
        puts $out [format "%-8s %-5s %-13s %10s %10s" u_port$index $orient $group $setup $hold]
    }
}
close $out
puts "TOP TRIAL: eight instances timed at $tag, $failing groups with negative slack, in $work/timing_$corner.txt"
