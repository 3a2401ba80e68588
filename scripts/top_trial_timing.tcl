proc fail {message} {
    puts "TOP TRIAL FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

set step [setting STEP]
set corner [setting CORNER]
set mode [setting MODE]
set work [setting TOP_TRIAL_DIR]
set out [setting OUT]
switch $corner {
    slow { set tag SS }
    fast { set tag FF }
    default { fail "CORNER is $corner, not slow or fast" }
}
set platform [setting FLOW_HOME]/platforms/asap7
set instances {}
set channel [open $work/top_trial.v]
foreach {- index} [regexp -all -inline {dogfish_beq u_port(\d+) } [read $channel]] { lappend instances $index }
close $channel
if {![llength $instances]} { fail "no instance of dogfish_beq in $work/top_trial.v" }
set common {clk_fast scan_clk}
# The block pin that each instance's PLL placeholder drives; the clock that
# reaches that pin is defined on the PLL's output.
set pll_driven clk_fast
set pll_lef [setting PLL_LEF]
set pll_lib [setting PLL_LIB]
set pll_pin [setting PLL_PIN]

set start [clock milliseconds]
if {![file readable $work/top_trial.v]} { fail "$work/top_trial.v can't be read" }

# LIBRARIES AND NETLIST
# Both sessions read the top of eight instances and the top's wires from its
# global route. The view session reads the abstract's placement with one
# timing view for every instance. The flat session reads each instance's
# routed netlist instead, with its own parasitics under read_spef -path, and
# then the nets that cross an instance's edge, joined with the top's wires
# (scripts/top_trial_spef.py): the timer takes a crossing net's parasitics
# from its top-level net alone.
proc read_cells {tag sequential} {
    global platform
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
            lassign [split $group _] kind date
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${tag}_nldm_${date}.lib.gz
        }
        set file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        # With scan_en held high the clock gates' conditional arcs pass no
        # rising edge, so in shift mode the flat session reads them without
        # those conditions, as the block's own flat session does.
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

foreach file [list $work/top_wires.spef $work/top_trial.def [setting FLAT] $pll_lef $pll_lib] {
    if {![file readable $file]} { fail "$file can't be read" }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {$step eq "view"} {
    set view [setting VIEW]
    if {![file readable $view]} { fail "$view can't be read" }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    read_liberty $view
    read_liberty $pll_lib
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef [setting HANDOFF_LEF]
    read_lef $pll_lef
    read_def $work/top_trial.def
    read_spef $work/top_wires.spef
} elseif {$step eq "flat"} {
    set netlist [setting NETLIST]
    set spef [setting BLOCK_SPEF]
    set joined [setting JOINED_SPEF]
    foreach file [list $netlist $spef $joined] {
        if {![file readable $file]} { fail "$file can't be read" }
    }
    read_cells $tag [expr {$mode eq "shift" ? "[file rootname $out]_cells" : ""}]
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeregfile_128x64.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_liberty $pll_lib
    read_lef $pll_lef
    read_verilog $netlist
    read_verilog $work/top_trial.v
    link_design top_trial
    set skip [expr {[info exists ::env(LEAVE_OUT)] ? $::env(LEAVE_OUT) : ""}]
    foreach index $instances {
        if {"u_port$index" eq $skip} continue
        read_spef -path u_port$index $spef
    }
    read_spef $joined
} else {
    fail "STEP is $step, not flat or view"
}
set loaded [clock milliseconds]

# The top port that carries a block pin in instance u_portN.
proc top_port {pin index} {
    if {[regexp {^(\w+)(\[\d+\])$} $pin -> name bit]} { return "${name}_$index$bit" }
    return "${pin}_$index"
}

proc top_ports {pins indices} {
    set names {}
    foreach index $indices {
        foreach pin $pins {
            if {$pin ne $::pll_driven} { lappend names [top_port $pin $index] }
        }
    }
    get_ports [lsort -unique $names]
}

# CONSTRAINTS
# The block's own clocks, drivers, loads and port budgets, as its flat session
# of the same mode and corner recorded them, for every instance. clk_fast (or
# scan_clk, which the top brings to clk_fast through the PLL's bypass in shift
# mode) is one clock on the eight PLL placeholders' outputs, each wired to its
# own instance's clk_fast by the top. Each instance has its own clk_cap, asynchronous to every other
# clock. The block's on-chip variation applies to the whole top: cell and net
# delays, the top's wires and the instances included, as the integration
# notes ask of the top. The views carry the memories' wider derate in their
# own checks.
set rows {}
set channel [open $::env(FLAT)]
foreach line [split [read $channel] \n] {
    if {$line ne ""} { lappend rows [split $line \t] }
}
close $channel

set asynchronous {}
set clocks {}
foreach row $rows {
    switch [lindex $row 0] {
        clock {
            lassign $row - name period targets
            if {$targets eq $pll_driven} {
                set sources [get_pins [lmap index $instances { string cat u_pll$index/$pll_pin }]]
                if {[llength $sources] != [llength $instances]} { fail "not every instance has a PLL placeholder" }
                create_clock -name $name -period $period $sources
                lappend clocks $name
            } elseif {$name in $common} {
                create_clock -name $name -period $period [top_ports $targets $instances]
                lappend clocks $name
            } else {
                foreach index $instances {
                    create_clock -name ${name}_$index -period $period [get_ports [top_port $targets $index]]
                    lappend asynchronous -group ${name}_$index
                }
            }
        }
        uncertainty {
            lassign $row - name side value
            set names [expr {$name in $common ? $name : [lmap index $instances { string cat ${name}_$index }]}]
            set_clock_uncertainty -$side $value [get_clocks $names]
        }
    }
}
if {[llength $asynchronous]} { set_clock_groups -asynchronous -group $clocks {*}$asynchronous }
set_propagated_clock [all_clocks]

# The flat session takes the block's derates as they stand, the memories'
# included; the view session the block-wide ones that the flat session of the
# block recorded, on cell and net delays.
if {$step eq "flat"} {
    set derates [setting DERATES]
    if {![file readable $derates]} { fail "$derates can't be read" }
    source $derates
}

foreach row $rows {
    switch [lindex $row 0] {
        derate {
            if {$step eq "view"} { set_timing_derate {*}[lindex $row 1] }
        }
        boundary {
            lassign $row - command options pins
            foreach index $instances { $command {*}$options [top_ports $pins $index] }
        }
        delay {
            lassign $row - pin direction clock side value effective
            foreach index $instances {
                set reference [expr {$clock in $common ? $clock : "${clock}_$index"}]
                set_${direction}_delay -clock $reference -$side -add_delay $effective [top_ports [list $pin] $index]
            }
        }
    }
}
if {$mode eq "shift"} {
    set_case_analysis 1 [top_ports {scan_mode scan_en} $instances]
} else {
    set_case_analysis 0 [top_ports {scan_mode scan_en} $instances]
}

# SLACK OF EVERY PORT
# The worst setup and hold slack of the paths from each input port, or to
# each output port, through the top's wire and the instance.
proc slack_of {port side} {
    set where [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slack inf
    foreach end [find_timing_paths $where $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set value [expr {[$end slack] * 1e12}]
        if {abs($value) < 1e9 && ($slack eq "inf" || $value < $slack)} { set slack $value }
    }
    if {$slack eq "inf"} { return inf }
    format %.2f $slack
}

sta::worst_slack_cmd max
set timed [clock milliseconds]
set file [open $out w]
set delayed {}
foreach row $rows {
    if {[lindex $row 0] eq "delay"} { dict set delayed [lindex $row 1] 1 }
}
set count 0
foreach row $rows {
    if {[lindex $row 0] ne "slack"} continue
    set pin [lindex $row 1]
    foreach index $instances {
        if {[dict exists $delayed $pin]} {
            set port [get_ports [top_port $pin $index]]
            puts $file [join [list slack u_port$index $pin [slack_of $port max] [slack_of $port min]] \t]
            incr count
        } else {
            puts $file [join [list slack u_port$index $pin inf inf] \t]
        }
    }
}
close $file
# With REPORT set, the worst setup and hold path of each top port that it
# names is written beside the output in full, for a flat path and a view
# path to be laid side by side.
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
    set paths [file rootname $out].paths
    close [open $paths w]
    foreach name $::env(REPORT) {
        foreach port [get_ports -quiet $name] {
            set where [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            foreach side {max min} {
                set channel [open $paths a]
                puts $channel "### [get_full_name $port] $side"
                close $channel
                report_checks $where $port -path_delay $side -format full_clock_expanded \
                    -fields {slew cap input_pins fanout} -digits 2 >> $paths
            }
        }
    }
}

set done [clock milliseconds]
# The session's peak memory, from the kernel's account of this process.
set peak unknown
if {![catch {open /proc/self/status} status]} {
    foreach line [split [read $status] \n] {
        if {[regexp {^VmHWM:\s+(\d+) kB} $line -> kilobytes]} { set peak [format "%.0f MB" [expr {$kilobytes / 1024.0}]] }
    }
    close $status
}
puts [format "TOP TRIAL: %s %s %s, %d instances, %d ports timed, read in %.1f s, timed in %.1f s, port slacks in %.1f s, peak memory %s, written to %s" \
    $step $mode $tag [llength $instances] $count [expr {($loaded - $start) / 1e3}] [expr {($timed - $loaded) / 1e3}] \
    [expr {($done - $timed) / 1e3}] $peak $out]
