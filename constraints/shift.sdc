set constraints [file dirname [info script]]

# SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports clk_fast]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source $constraints/derates.sdc

# MODE
# scan_mode opens the divider gates through their test enables and turns the
# clk_cap mux to the clk_fast pin, so every register shifts on scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# With scan_en high every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source $constraints/boundary.sdc

# PORTS
# 30% of the scan_clk period for every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {rst_n cap_rst_n scan_en scan_mode scan_in[*] cap_data[*] cap_valid cap_start mac_data[*] mac_valid}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

