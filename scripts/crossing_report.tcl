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
set covering {}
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

    # The timer loses paths when a -from of clocks meets a -through, so the
    # clocks of a -from are replaced by their registers and the input ports,
    # and a path from a port is then kept by its launch clock.
    set from {}
    set from_clocks {}
    set from_pins {}
    set rest {}
    foreach {option value} $query {
        if {![string match -*from $option]} {
            lappend rest $option $value
            continue
        }
        set from [list $option {}]
        foreach object $value {
            switch [sta::object_type $object] {
                Clock { lappend from_clocks [get_name $object] }
                Instance {
                    lset from 1 end+1 $object
                    lappend from_pins {*}[lmap pin [get_pins -of_objects $object] { get_full_name $pin }]
                }
                default {
                    lset from 1 end+1 $object
                    lappend from_pins [get_full_name $object]
                }
            }
        }
    }
    if {[llength $from_clocks]} {
        lset from 1 [concat [lindex $from 1] [all_registers -clock [get_clocks $from_clocks] -clock_pins] [all_inputs]]
    }

    set covered 0
    foreach check $checks {
        set found {}
        foreach end [find_timing_paths {*}$from {*}$rest -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
            lappend found [list [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
                               [get_property $end startpoint] [get_property $end endpoint]]
        }
        set ends {}
        foreach row $found {
            lassign $row launch capture first finish
            if {$launch ni $synchronous || $capture ni $synchronous || $launch eq $capture} continue
            if {[llength $from_clocks] && [get_property $first is_port] && $launch ni $from_clocks
                && [get_full_name $first] ni $from_pins} continue
            incr covered
            lappend ends [get_full_name $finish]
        }
        if {[llength $ends]} { lappend covering [list $check $from $from_clocks $from_pins $rest $ends "$command: $reason"] }
    }
    if {$covered && $command eq "set_false_path"} { lappend cut "$place cuts $covered checks of synchronous crossing endpoints" }
    if {$covered && $reason eq ""} { lappend cut "$place has no written reason and covers $covered checks of synchronous crossing endpoints" }
}

# REGISTERS
# A register's clock latency is taken midway between its early and late arrival,
# so that the derates do not count as skew.
# A two-clock buffer macro has a clock pin for each side, so the pin is the one
# that carries the path's own clock. A port stands for itself.
proc clock_pin {pin clock} {
    set key [get_full_name $pin],$clock
    if {[info exists ::clock_pins($key)]} { return $::clock_pins($key) }
    set found ""
    if {[get_property $pin is_port]} {
        set found [get_full_name $pin]
        set ::ports($found) 1
    } else {
        foreach candidate [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
            if {$clock in [lmap clocks [get_property $candidate clocks] { get_name $clocks }]} {
                set found [get_full_name $candidate]
                break
            }
        }
    }
    set ::clock_pins($key) $found
    return $found
}

proc is_clock_gate {pin} {
    string match ICG* [get_property [get_cells -of_objects $pin] ref_name]
}

proc latency {name} {
    set pin [get_pins $name]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc slower {table key slack} {
    upvar 1 $table worst
    if {![info exists worst($key)] || $slack < $worst($key)} { set worst($key) $slack }
}

# CROSSING ENDPOINTS
# Path ends last only until the next query, so each is read out at once.
set started [clock seconds]
set endpoint_count 0
set crossing_ends {}
foreach launch $synchronous {
    foreach capture $synchronous {
        if {$launch eq $capture} continue
        foreach check {max min} {
            foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $check \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                set finish [get_full_name [get_property $end endpoint]]
                slower endpoint_slack $launch,$check,$finish [expr {[$end slack] * 1e12}]
                if {![info exists crossing($launch,$finish)]} {
                    set crossing($launch,$finish) 1
                    set endpoint_pin($finish) [get_property $end endpoint]
                    lappend crossing_ends [list $launch $capture $finish]
                    incr endpoints_by_clocks([list $launch $capture])
                    incr endpoint_count
                }
            }
        }
    }
}
if {!$endpoint_count} { fail "no path between the synchronous clocks was found" }

# LAUNCH CANDIDATES
# Every startpoint in the fan-in of a crossing endpoint that runs on the
# endpoint's launch clock, and every port there, is timed to the endpoint.
# The fan-in follows every timing arc, so it holds every start of a timed path.
foreach {launch capture finish} [concat {*}$crossing_ends] {
    foreach start [get_fanin -to $endpoint_pin($finish) -startpoints_only -flat] {
        if {![get_property $start is_port] && $launch ni [lmap clock [get_property $start clocks] { get_name $clock }]} continue
        set name [get_full_name $start]
        set start_pin($name) $start
        lappend targets($name) $finish
    }
}

# PAIRS
# One query from each start times the worst setup and hold path to each of its
# endpoints, so every pair of launch and capture register gets its own slack.
set pair_count 0
foreach start [lsort [array names targets]] {
    set to [lmap finish [lsort -unique $targets($start)] { set endpoint_pin($finish) }]
    # Pin queries free the path ends, so they wait until all are read.
    set found {}
    foreach end [find_timing_paths -from $start_pin($start) -to $to -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
        lappend found [list [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
                           [$end min_max] [get_property $end startpoint] [get_property $end endpoint] [$end slack]]
    }
    foreach row $found {
        lassign $row launch capture check first finish slack
        if {$launch ni $synchronous || $capture ni $synchronous || $launch eq $capture} continue
        set launch_register [clock_pin $first $launch]
        set capture_register [clock_pin $finish $capture]
        if {$launch_register eq "" || $capture_register eq ""} {
            fail "no clock pin of $launch at [get_full_name $first] or of $capture at [get_full_name $finish]"
        }
        set slack [expr {$slack * 1e12}]
        set pair [list $launch $capture $launch_register $capture_register]
        if {![info exists pairs($pair)]} {
            set pairs($pair) 1
            incr pair_count
        }
        slower pair_slack $pair,$check $slack
        slower found_slack $launch,$check,[get_full_name $finish] $slack
    }
}
puts [format "pairs: %d timed from %d starts to %d endpoints in %d s" $pair_count [array size targets] \
          $endpoint_count [expr {[clock seconds] - $started}]]

# Each endpoint's worst path must be among its pairs, at the same slack.
set missed {}
foreach key [array names endpoint_slack] {
    if {![info exists found_slack($key)] || abs($found_slack($key) - $endpoint_slack($key)) > 0.05} {
        lappend missed [format "%s at %.1f ps" $key $endpoint_slack($key)]
    }
}
if {[llength $missed]} {
    fail "[llength $missed] endpoint checks have no pair at their worst slack, first [lrange [lsort $missed] 0 4]"
}

# EXCEPTIONS BY PAIR
# An exception is traced from each launch register of the endpoints that it
# covers, with the register's clock pin in place of the exception's -from.
foreach entry $covering {
    lassign $entry check from from_clocks from_pins rest ends label
    set from_option [expr {[llength $from] ? [lindex $from 0] : "-from"}]
    set any_start [expr {![llength $from]}]
    array unset traced

    set starts {}
    foreach start [array names targets] {
        if {!$any_start && ![llength $from_clocks] && $start ni $from_pins} continue
        foreach finish $targets($start) {
            if {$finish in $ends} {
                lappend starts $start
                break
            }
        }
    }
    foreach start $starts {
        set found {}
        foreach end [find_timing_paths $from_option $start_pin($start) {*}$rest -path_delay $check \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            lappend found [list [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
                               [get_property $end startpoint] [get_property $end endpoint]]
        }
        foreach row $found {
            lassign $row launch capture first finish
            if {$launch ni $synchronous || $capture ni $synchronous || $launch eq $capture} continue
            if {!$any_start && $start ni $from_pins && $launch ni $from_clocks} continue
            set pair [list $launch $capture [clock_pin $first $launch] [clock_pin $finish $capture]]
            if {![info exists pairs($pair)]} continue
            if {![info exists excepted($pair,$check)] || $label ni $excepted($pair,$check)} { lappend excepted($pair,$check) $label }
            set traced($check,[get_full_name $finish]) 1
        }
    }
    set lost [llength [lmap finish $ends { if {[info exists traced($check,$finish)]} continue; set finish }]]
    if {$lost} { fail "$lost endpoints under $label ($check) have no pair traced to them" }
}

# SKEW
set table [open $out/pairs_$corner.tsv w]
puts $table [join {corner launch capture launch_register capture_register kind launch_latency_ps capture_latency_ps skew_ps
    setup_slack_ps hold_slack_ps setup_exception hold_exception} \t]
set measured 0
set port_pairs 0
foreach pair [lsort [array names pairs]] {
    lassign $pair launch capture launch_register capture_register
    set clocks [list $launch $capture]
    incr pairs_by_clocks($clocks)

    set shown {}
    set reasons {}
    foreach check {max min} {
        if {[info exists pair_slack($pair,$check)]} {
            lappend shown [format %.1f $pair_slack($pair,$check)]
            slower worst_slack $clocks,$check $pair_slack($pair,$check)
        } else {
            lappend shown -
        }
        lappend reasons [expr {[info exists excepted($pair,$check)] ? [join $excepted($pair,$check) " | "] : "none"}]
    }

    # A clock gate's latch captures its enable, so the gate is a register of
    # the crossing and the limit applies to it too. A port has no clock pin,
    # and ideal clocks have no skew to measure.
    set latencies {- - -}
    if {[info exists ports($launch_register)] || [info exists ports($capture_register)]} {
        set kind port
        incr port_pairs
    } else {
        set kind [expr {[is_clock_gate [get_pins $capture_register]] ? "gate" : "register"}]
        lappend launch_registers($clocks) $launch_register
        lappend capture_registers($clocks) $capture_register
    }
    if {$kind ne "port" && !$ideal} {
        set early [latency $launch_register]
        set late [latency $capture_register]
        set difference [expr {$late - $early}]
        set latencies [list [format %.1f $early] [format %.1f $late] [format %.1f $difference]]
        incr measured
        if {abs($difference) > $skew_limit_ps} { incr over_by_clocks($clocks) }
        foreach worst [list worst_$kind worst_skew] {
            if {![info exists ${worst}($clocks)] || abs($difference) > abs([lindex [set ${worst}($clocks)] 0])} {
                set ${worst}($clocks) [list $difference $launch_register $capture_register]
            }
        }
    }
    puts $table [join [list $corner $launch $capture $launch_register $capture_register $kind {*}$latencies {*}$shown {*}$reasons] \t]
}
close $table

# SUMMARY
proc shown {table key {format %.1f}} {
    upvar 1 $table values
    if {![info exists values($key)]} { return - }
    return [format $format [lindex $values($key) 0]]
}

set over {}
puts [format "%-12s %-12s %9s %6s %11s %12s %11s %11s %10s %13s %9s" launch capture endpoints pairs launch_regs capture_regs \
          worst_setup worst_hold worst_skew register_skew gate_skew]
foreach launch $synchronous {
    foreach capture $synchronous {
        if {$launch eq $capture} continue
        set clocks [list $launch $capture]
        set counts [list [shown endpoints_by_clocks $clocks %d] [shown pairs_by_clocks $clocks %d]]
        foreach registers {launch_registers capture_registers} {
            lappend counts [expr {[info exists ${registers}($clocks)] ? [llength [lsort -unique [set ${registers}($clocks)]]] : 0}]
        }
        set figures [list [shown worst_slack $clocks,max] [shown worst_slack $clocks,min]]
        foreach worst {worst_skew worst_register worst_gate} { lappend figures [shown $worst $clocks] }
        puts [format "%-12s %-12s %9s %6s %11d %12d %11s %11s %10s %13s %9s" $launch $capture {*}$counts {*}$figures]
        if {[info exists over_by_clocks($clocks)]} {
            lassign $worst_skew($clocks) difference from to
            lappend over [format "%s to %s: %d of %d pairs, worst %.1f ps from %s to %s" $launch $capture \
                              $over_by_clocks($clocks) $pairs_by_clocks($clocks) $difference $from $to]
        }
    }
}

# Worst of each kind over all clock pairs
foreach kind {register gate} {
    set worst {}
    foreach {clocks value} [array get worst_$kind] {
        if {![llength $worst] || abs([lindex $value 0]) > abs([lindex $worst 1])} { set worst [list $clocks {*}$value] }
    }
    if {[llength $worst]} {
        lassign $worst clocks difference from to
        puts [format "worst %s skew: %.1f ps, %s to %s, from %s to %s" $kind $difference {*}$clocks $from $to]
    } else {
        puts "worst $kind skew: no $kind pair measured"
    }
}
set launch_count [llength [lsort -unique [concat {*}[lmap {key value} [array get launch_registers] { set value }]]]]
set capture_count [llength [lsort -unique [concat {*}[lmap {key value} [array get capture_registers] { set value }]]]]
puts "pair list: $out/pairs_$corner.tsv"

if {!$pair_count} { fail "no pair of launch and capture register was timed" }
if {!$ideal && !$measured} { fail "no pair of launch and capture register has clock pins to measure" }
if {[llength $cut]} { fail "crossings left untimed or without a reason:\n  [join $cut "\n  "]" }
if {[llength $over]} { fail "skew over $skew_limit_ps ps at the crossing registers and gates:\n  [join $over "\n  "]" }
set timed [format "%d pairs timed for setup and hold at %s, %d of two registers (%d launch, %d capture) and %d with a port" \
               $pair_count $corner [expr {$pair_count - $port_pairs}] $launch_count $capture_count $port_pairs]
if {$ideal} {
    puts "CROSSING REPORT PARTIAL: $timed; none cut and every exception with a reason; clocks ideal, so skew is not measured"
} else {
    puts "CROSSING REPORT PASS: $timed; none cut and every exception with a reason; skew within $skew_limit_ps ps at every register pair"
}
