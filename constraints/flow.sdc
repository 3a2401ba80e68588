set constraints [file dirname [info script]]
# The flow reads a copy of this file from its results folder, and the shared
# files then lie beside SDC_FILE.
if {![file exists $constraints/clocks.sdc]} {
    set constraints [file dirname $::env(SDC_FILE)]
}

source $constraints/clocks.sdc
source $constraints/derates.sdc

# BOTH MODES
# scan_en and scan_mode stay free, so that repair sees the shift paths too and no
# clock gate has a constant test enable. The clk_cap mux then passes clk_fast as
# well. Stop it there: chain 0 shifts through the same tree below the mux, and
# clk_cap registers clocked by both would meet clk_cap data on clk_fast edges.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_fast] [get_pins u_clocks.u_cap_mux.u_cell/B1]

source $constraints/boundary.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc

# STATIC CONTROLS
set scan_controls [get_ports {scan_en scan_mode}]
# The scan controls reach clk_cap flops and clock gates. They are static in both
# modes, so one clk_cap period bounds them like any other crossing.
set_max_delay -ignore_clock_latency 1280 -from $scan_controls -to [get_clocks clk_cap]
# No hold check between unrelated clocks
set_false_path -hold -from $scan_controls -to [get_clocks clk_cap]
