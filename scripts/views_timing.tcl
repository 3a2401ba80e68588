proc fail {message} {
    puts "VIEWS TIMING FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

set step [setting STEP]
set corner [setting CORNER]
set out [setting OUT]
switch $corner {
    slow { set tag SS }
    fast { set tag FF }
    default { fail "CORNER is $corner, not slow or fast" }
}
set platform [setting FLOW_HOME]/platforms/asap7

# With scan_en held high, the clock gates' conditional arcs pass no rising
# edge in the timer, and the registers behind them go untimed in shift. The
# flat session therefore reads a copy of the sequential cells, made beside its
# output, with those conditions taken out.
proc read_cells {tag {sequential ""}} {
    global platform
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] kind date
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_${date}.lib.gz
        }
        set file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        if {$sequential ne ""} {
            file mkdir $sequential
            set channel [open $file]
            set text [read $channel]
            close $channel
            set file $sequential/[file tail $file]
            set channel [open $file w]
            puts -nonewline $channel [string map [list {when : "(ENA) + (!ENA * SE)";} ""] $text]
            close $channel
        }
        read_liberty $file
    }
}

proc port_names {objects} {
    lmap object [get_ports -quiet $objects] { get_full_name $object }
}

# Only the ports that PORTS names, all by default, are timed.
proc chosen {port} {
    if {![info exists ::env(PORTS)] || $::env(PORTS) eq ""} { return 1 }
    foreach pattern $::env(PORTS) {
        if {[string match $pattern $port]} { return 1 }
    }
    return 0
}

# An input without fanout still has a slack on its port, so slacks are taken
# from the paths themselves.
proc slack_of {port side} {
    set object [get_ports $port]
    set where [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    set slack inf
    foreach end [find_timing_paths $where $object -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set value [expr {[$end slack] * 1e12}]
        if {abs($value) < 1e9 && ($slack eq "inf" || $value < $slack)} { set slack $value }
    }
    if {$slack eq "inf"} { return inf }
    format %.2f $slack
}


# PATHS SHOWN
# With REPORT set, the worst setup and hold path of each port it names is
# written beside the output, with the full clock paths, slews, loads and the
# pessimism removal, so that a flat path and a view path can be laid side by
# side.
proc report_ports {} {
    if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} return
    set file [file rootname $::out].paths
    close [open $file w]
    foreach pattern $::env(REPORT) {
        foreach object [get_ports -quiet $pattern] {
            set where [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
            foreach side {max min} {
                set channel [open $file a]
                puts $channel "### [get_full_name $object] $side"
                close $channel
                report_checks $where $object -path_delay $side -format full_clock_expanded \
                    -fields {slew cap input_pins fanout} -digits 2 >> $file
            }
        }
    }
}

# FLAT BLOCK
# The block's own constraints, with each port command recorded as it runs so
# that the view session can repeat it. An input or output delay with a
# reference pin counts from that register's clock arrival, late for max and
# early for min, so the view session gets the delay plus that arrival.
proc time_flat {} {
    global platform tag out
    set design [setting DESIGN]
    set spef [setting SPEF]
    set sdc [setting SDC]
    foreach file [list $design $spef $sdc] {
        if {![file readable $file]} { fail "$file can't be read" }
    }

    read_cells $tag [file rootname $out]_cells
    # Both memories have a typical view only, which serves at either corner.
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_def $design
    read_spef $spef

    set ::recorded {}
    foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay set_driving_cell set_load set_timing_derate set_case_analysis} {
        rename ::$command ::sdc_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            lappend ::recorded [list COMMAND $args]
            uplevel 1 [linsert $args 0 ::sdc_COMMAND]
        }]
    }
    set ::clock_tree_built 1
    if {[catch {source $sdc} message]} { fail "$sdc stops: $message" }
    set_propagated_clock [all_clocks]

    set file [open $out w]
    set port_clocks {}
    set delayed {}
    set constant {}
    foreach entry $::recorded {
        lassign $entry command arguments
        switch $command {
            set_case_analysis {
                foreach port [port_names [lindex $arguments end]] { dict set constant $port 1 }
            }
            create_clock {
                set targets [port_names [lindex $arguments end]]
                if {![llength $targets]} continue
                set name [lindex $arguments [expr {[lsearch -exact $arguments -name] + 1}]]
                dict set port_clocks $name 1
                puts $file [join [list clock $name [format %.3f [get_property [get_clocks $name] period]] $targets] \t]
            }
            set_clock_uncertainty {
                set side [expr {"-setup" in $arguments ? "setup" : "hold"}]
                foreach clock [get_clocks [lindex $arguments end]] {
                    if {[dict exists $port_clocks [get_name $clock]]} {
                        puts $file [join [list uncertainty [get_name $clock] $side [lindex $arguments end-1]] \t]
                    }
                }
            }
            set_input_delay - set_output_delay {
                set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
                set side [expr {"-max" in $arguments ? "max" : "min"}]
                set value [lindex $arguments end-1]
                set shift 0.0
                set reference [lsearch -exact $arguments -reference_pin]
                if {$reference >= 0} {
                    set pin [lindex $arguments $reference+1]
                    set shift [get_property $pin arrival_${side}_rise]
                }
                set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
                set effective [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
                foreach port [port_names [lindex $arguments end]] {
                    puts $file [join [list delay $port $direction $clock $side $value [format %.3f $effective]] \t]
                    dict set delayed $port 1
                }
            }
            set_timing_derate {
                if {[string is double -strict [lindex $arguments end]]} {
                    puts $file [join [list derate $arguments] \t]
                }
            }
            set_driving_cell - set_load {
                set ports [port_names [lindex $arguments end]]
                if {[llength $ports]} {
                    puts $file [join [list boundary $command [lrange $arguments 0 end-1] $ports] \t]
                }
            }
        }
    }
    # Only ports with a delay are timed. A port without one (clk_cap in shift)
    # may reach the clock network as data, where a path search never ends. A
    # port held by case analysis carries no path either, and the search from
    # scan_mode in shift at FF did not end on release 1.6's layout, so it is
    # not searched.
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {[dict exists $delayed $name] && [chosen $name] && ![dict exists $constant $name]} {
            puts $file [join [list slack $name [slack_of $name max] [slack_of $name min]] \t]
        } else {
            puts $file [join [list slack $name inf inf] \t]
        }
    }
    close $file
    report_ports
    puts "VIEWS TIMING: flat block at $tag written to $out"
}

# VIEW
# One instance of the view in a netlist of its own, with the clocks, port
# drivers, loads and effective delays of the flat session.
proc time_view {} {
    global tag out
    set view [setting VIEW]
    set flat [setting FLAT]
    foreach file [list $view $flat] {
        if {![file readable $file]} { fail "$file can't be read" }
    }
    set rows {}
    set channel [open $flat]
    foreach line [split [read $channel] \n] {
        if {$line ne ""} { lappend rows [split $line \t] }
    }
    close $channel

    read_cells $tag
    read_liberty $view

    set buses {}
    foreach row $rows {
        if {[lindex $row 0] ne "slack"} continue
        set port [lindex $row 1]
        if {[regexp {^(\w+)\[(\d+)\]$} $port -> name index]} {
            dict lappend buses $name $index
        } else {
            dict set buses $port {}
        }
    }
    set directions {}
    foreach row $rows {
        if {[lindex $row 0] eq "delay"} { dict set directions [regsub {\[\d+\]$} [lindex $row 1] ""] [lindex $row 2] }
    }
    # Ports without a delay (scan controls) are inputs, and so are clocks.
    set netlist [file rootname $out].v
    set channel [open $netlist w]
    puts $channel "module view_trial ([join [dict keys $buses] {, }]);"
    dict for {name indices} $buses {
        set direction input
        if {[dict exists $directions $name]} { set direction [dict get $directions $name] }
        set range ""
        if {[llength $indices]} { set range "\[[tcl::mathfunc::max {*}$indices]:0\] " }
        puts $channel "  $direction $range$name;"
    }
    set pins [lmap name [dict keys $buses] { string cat ".$name" "($name)" }]
    puts $channel "  dogfish_beq u_block ([join $pins {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $netlist
    link_design view_trial

    foreach row $rows {
        switch [lindex $row 0] {
            clock {
                lassign $row - name period targets
                create_clock -name $name -period $period [get_ports $targets]
            }
            uncertainty {
                lassign $row - name side value
                set_clock_uncertainty -$side $value [get_clocks $name]
            }
            boundary {
                lassign $row - command options ports
                $command {*}$options [get_ports $ports]
            }
        }
    }
    set_propagated_clock [all_clocks]

    # The view's clock-to-output arcs are nominal while its checks carry the
    # block's derates, so the instance takes the block's own cell derates, as
    # it must at the top. Check derates would count twice and stay unset.
    foreach row $rows {
        if {[lindex $row 0] eq "derate" && "-cell_delay" in [lindex $row 1]} {
            set_timing_derate {*}[lindex $row 1] [get_cells u_block]
        }
    }
    foreach row $rows {
        if {[lindex $row 0] ne "delay"} continue
        lassign $row - port direction clock side value effective
        set_${direction}_delay -clock $clock -$side -add_delay $effective [get_ports $port]
    }

    set file [open $out w]
    foreach row $rows {
        if {[lindex $row 0] ne "slack"} continue
        set name [lindex $row 1]
        if {[dict exists $directions [regsub {\[\d+\]$} $name ""]] && [chosen $name]} {
            puts $file [join [list slack $name [slack_of $name max] [slack_of $name min]] \t]
        } else {
            puts $file [join [list slack $name inf inf] \t]
        }
    }
    close $file
    report_ports
    puts "VIEWS TIMING: view [file tail $view] at $tag written to $out"
}

switch $step {
    flat { time_flat }
    view { time_view }
    default { fail "STEP is $step, not flat or view" }
}
