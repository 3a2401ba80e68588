proc fail {message} {
    puts "CROSSING REPORT FAIL: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

# INPUTS
set design [setting DESIGN]
set corner [setting CORNER]
set out [setting OUT]
set sdc [setting SDC constraints/func.sdc]
set ideal [setting IDEAL_CLOCKS 0]
set skew_limit_ps 80.0
set synchronous {clk_fast clk_half clk_quarter}

set inputs [list $design $sdc]
if {!$ideal} {
    set spef [setting SPEF]
    lappend inputs $spef
}
foreach file $inputs {
    if {![file readable $file]} { fail "$file can't be read" }
}
switch $corner {
    slow { set tag SS }
    fast { set tag FF }
    default { fail "CORNER is $corner, not slow or fast" }
}
file mkdir $out

# LIBRARIES
# Both memories have a typical view only, so it serves at either corner.
set platform [setting FLOW_HOME]/platforms/asap7
foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $group _] kind date
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# DESIGN
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_def $design
}
if {$ideal} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $spef
    set ::clock_tree_built 1
}

# CONSTRAINTS
# Each exception is recorded with the comment above it, or its -comment, so that
# one that reaches a synchronous crossing can be reported with its reason. False
# paths and clock groups are recorded but not applied, because the timer would
# no longer find the paths that they cut.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set where [info frame -1]
        set place COMMAND
        set reason ""
        set comment [lsearch -exact $args -comment]
        if {$comment >= 0} { set reason [lindex $args $comment+1] }
        if {[dict exists $where file]} {
            set line [dict get $where line]
            set place "COMMAND at [dict get $where file]:$line"
            set channel [open [dict get $where file]]
            set lines [split [read $channel] \n]
            close $channel
            set above {}
            for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
                set text [string trim [lindex $lines $index]]
                if {![string match #* $text]} break
                set above [linsert $above 0 [string trim [string range $text 1 end]]]
            }
            if {$reason eq ""} { set reason [join $above] }
        }
        lappend ::exceptions [list COMMAND $place $args [string trim $reason]]

        # linsert rather than {*}, because the timer reads this line back as a
        # list when it warns about the command.
        if {"COMMAND" ni {set_false_path set_clock_groups}} { uplevel 1 [linsert $args 0 ::sdc_COMMAND] }
    }]
}

# Sourced rather than read, so that the top file's own lines keep their place.
if {[catch {source $sdc} message]} { fail "$sdc stops: $message" }
if {!$ideal} { set_propagated_clock [all_clocks] }

foreach clock $synchronous {
    if {[llength [get_clocks -quiet $clock]] == 0} { fail "the constraints define no clock $clock" }
}

# EXCEPTIONS ON SYNCHRONOUS CROSSINGS
# A clock group between two synchronous clocks cuts every path between them.
set cut {}
set excepted {}
foreach exception $exceptions {
    lassign $exception command place arguments reason
    if {$command eq "set_clock_groups"} {
        set groups {}
        foreach index [lsearch -all -exact $arguments -group] {
            set members [lmap clock [get_clocks -quiet [lindex $arguments $index+1]] { get_name $clock }]
            set inside {}
            foreach clock $synchronous {
                if {$clock in $members} { lappend inside $clock }
            }
            if {[llength $inside]} { lappend groups $inside }
        }
        # A single group stands against every other clock.
        set single [expr {[llength [lsearch -all -exact $arguments -group]] == 1}]
        if {[llength $groups] > 1 || ($single && [llength $groups] == 1 && [llength [lindex $groups 0]] < [llength $synchronous])} {
            lappend cut "$place separates synchronous clocks: $groups"
        }
        continue
    }
    set query {}
    set checks {max min}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set option [lindex $arguments $index]
        switch -glob -- $option {
            -*from - -*to - -*through { lappend query $option [lindex $arguments [incr index]] }
            -comment { incr index }
            -setup { set checks max }
            -hold { set checks min }
        }
    }
    # An exception whose objects matched nothing covers no path.
    if {[lsearch -exact [lmap {option value} $query { llength $value }] 0] >= 0} continue
    set covered 0
    foreach check $checks {
        foreach end [find_timing_paths {*}$query -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
            set launch [get_name [get_property $end startpoint_clock]]
            set capture [get_name [get_property $end endpoint_clock]]
            if {$launch ni $synchronous || $capture ni $synchronous} continue
            incr covered
            dict set excepted $check,[get_full_name [get_property $end endpoint]] "$command: $reason"
        }
    }
    if {$covered && $command eq "set_false_path"} { lappend cut "$place cuts $covered synchronous crossing paths" }
    if {$covered && $reason eq ""} { lappend cut "$place has no written reason and covers $covered synchronous crossing paths" }
}

# PATHS AND SKEW
# A register's clock latency is taken midway between its early and late arrival,
# so that the derates do not count as skew.
# A two-clock buffer macro has a clock pin for each side, so the pin is the one
# that carries the path's own clock.
proc clock_pin {pin clock} {
    if {[get_property $pin is_port]} { return "" }
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
        if {$clock in [lmap found [get_property $candidate clocks] { get_name $found }]} { return $candidate }
    }
    return ""
}

proc is_clock_gate {pin} {
    string match ICG* [get_property [get_cells -of_objects $pin] ref_name]
}

proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# Path ends last only until the next query, so each is read out at once.
set rows {}
foreach launch $synchronous {
    foreach capture $synchronous {
        if {$launch eq $capture} continue
        foreach check {max min} {
            foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $check \
                             -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
                lappend rows [list $launch $capture $check [get_property $end startpoint] [get_property $end endpoint] \
                                  [expr {[$end slack] * 1e12}]]
            }
        }
    }
}

set paths [open $out/paths_$corner.tsv w]
puts $paths "corner\tcheck\tlaunch\tcapture\tstartpoint\tendpoint\tslack_ps\texception"
set skew [open $out/skew_$corner.tsv w]
puts $skew "corner\tlaunch\tcapture\tlaunch_register\tcapture_register\tkind\tlaunch_latency_ps\tcapture_latency_ps\tskew_ps"
set count {}
set worst_slack {}
set worst_skew {}
set worst_register {}
set worst_gate {}
foreach row $rows {
    lassign $row launch capture check start finish slack
    set exception none
    if {[dict exists $excepted $check,[get_full_name $finish]]} { set exception [dict get $excepted $check,[get_full_name $finish]] }
    puts $paths [format "%s\t%s\t%s\t%s\t%s\t%s\t%.1f\t%s" $corner $check $launch $capture \
                     [get_full_name $start] [get_full_name $finish] $slack $exception]
    set key [list $launch $capture $check]
    dict incr count $key
    if {![dict exists $worst_slack $key] || $slack < [dict get $worst_slack $key]} { dict set worst_slack $key $slack }

    # Ideal clocks have no skew to measure, ports have no register of their own,
    # and hold paths repeat the setup rows.
    if {$ideal || $check eq "min"} continue
    set from [clock_pin $start $launch]
    set to [clock_pin $finish $capture]
    if {$from eq "" || $to eq ""} continue
    set difference [expr {[latency $to] - [latency $from]}]

    # A clock gate's latch captures its enable, so the gate is a register of
    # the crossing and the limit applies to it too. It is listed by kind, and
    # the summary shows the worst of either kind beside each kind's own.
    set kind register
    set table worst_register
    if {[is_clock_gate $finish]} {
        set kind gate
        set table worst_gate
    }
    puts $skew [format "%s\t%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $corner $launch $capture \
                    [get_full_name $from] [get_full_name $to] $kind [latency $from] [latency $to] $difference]
    set pair [list $launch $capture]
    foreach worst [list $table worst_skew] {
        if {![dict exists [set $worst] $pair] || abs($difference) > abs([dict get [set $worst] $pair])} {
            dict set $worst $pair $difference
        }
    }
}
close $paths
close $skew

# SUMMARY
set over {}
puts [format "%-12s %-12s %8s %14s %14s %12s %14s %12s" launch capture paths worst_setup worst_hold worst_skew register_skew gate_skew]
foreach launch $synchronous {
    foreach capture $synchronous {
        if {$launch eq $capture} continue
        set shown {}
        foreach check {max min} {
            set key [list $launch $capture $check]
            lappend shown [expr {[dict exists $worst_slack $key] ? [format %.1f [dict get $worst_slack $key]] : "-"}]
        }
        set pair [list $launch $capture]
        set found [expr {[dict exists $count [list {*}$pair max]] ? [dict get $count [list {*}$pair max]] : 0}]
        set difference -
        if {[dict exists $worst_skew $pair]} {
            set difference [format %.1f [dict get $worst_skew $pair]]
            if {abs($difference) > $skew_limit_ps} { lappend over "$launch to $capture: $difference ps" }
        }
        set by_kind {}
        foreach table {worst_register worst_gate} {
            lappend by_kind [expr {[dict exists [set $table] $pair] ? [format %.1f [dict get [set $table] $pair]] : "-"}]
        }
        puts [format "%-12s %-12s %8d %14s %14s %12s %14s %12s" $launch $capture $found {*}$shown $difference {*}$by_kind]
    }
}
puts "paths: $out/paths_$corner.tsv"
puts "skew: $out/skew_$corner.tsv"

if {![llength $rows]} { fail "no path between the synchronous clocks was found" }
if {[llength $cut]} { fail "crossings left untimed or without a reason:\n  [join $cut "\n  "]" }
if {[llength $over]} { fail "skew over $skew_limit_ps ps at the crossing registers and gates:\n  [join $over "\n  "]" }
if {$ideal} {
    puts "CROSSING REPORT PARTIAL: [llength $rows] crossing checks timed at $corner, none cut and every exception with a reason; clocks ideal, so skew is not measured"
} else {
    puts "CROSSING REPORT PASS: [llength $rows] crossing checks timed at $corner, none cut and every exception with a reason; skew within $skew_limit_ps ps"
}
