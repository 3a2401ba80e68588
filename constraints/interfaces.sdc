source /opt/signoff/sdc.tcl

# CLK_FAST, NORTH EDGE
set outside [at_mean_arrival clk_fast]
set_input_delay {*}$outside -max 470 [get_ports {mac_data[*] mac_valid}]
set_input_delay {*}$outside -min 0 [get_ports {mac_data[*] mac_valid}]
set_output_delay {*}$outside -max 470 [get_ports mac_ready]
set_output_delay {*}$outside -min 0 [get_ports mac_ready]

# CLK_FAST, EAST EDGE
set_output_delay {*}$outside -max 375 [get_ports {tap_data[*] tap_valid}]
set_output_delay {*}$outside -min 0 [get_ports {tap_data[*] tap_valid}]

# CLK_FAST, RESET, SCAN AND STATIC CONTROLS
# 30% of the period (282.353 ps). Scan chains 1 to 15 hold the registers of the
# three synchronous clocks, so their ends count on clk_fast.
set fast_inputs [get_ports {rst_n scan_en scan_mode}]
set fast_outputs {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend fast_inputs [get_ports scan_in\[$chain\]]
    lappend fast_outputs [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$outside -max 282.353 $fast_inputs
set_input_delay {*}$outside -min 0 $fast_inputs
set_output_delay {*}$outside -max 282.353 $fast_outputs
set_output_delay {*}$outside -min 0 $fast_outputs

# CLK_CAP, WEST EDGE
set outside [at_mean_arrival clk_cap]
set_input_delay {*}$outside -max 580 [get_ports {cap_data[*] cap_valid cap_start}]
set_input_delay {*}$outside -min 0 [get_ports {cap_data[*] cap_valid cap_start}]

# CLK_CAP, RESET AND SCAN CHAIN 0
# 30% of the period (384 ps). Chain 0 holds only clk_cap registers.
set_input_delay {*}$outside -max 384 [get_ports {cap_rst_n scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {cap_rst_n scan_in[0]}]
set_output_delay {*}$outside -max 384 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]
