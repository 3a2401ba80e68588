# CLK_FAST
create_clock -name clk_fast -period 941.176 [get_ports clk_fast]

# DIVIDED CLOCKS
# The dividers are clock gates on the root, so each divided clock is a 470.6 ps
# pulse of clk_fast that rises with it. The clocks sit on the gate outputs,
# after the enable registers.

# clk_half: gate open on every second edge of clk_fast
create_generated_clock -name clk_half -source [get_ports clk_fast] -master_clock clk_fast \
    -edges {1 2 5} [get_pins u_clocks.u_gate_half.u_cell/GCLK]
# clk_quarter: gate open on every fourth edge of clk_fast
create_generated_clock -name clk_quarter -source [get_ports clk_fast] -master_clock clk_fast \
    -edges {1 2 9} [get_pins u_clocks.u_gate_quarter.u_cell/GCLK]

# CLK_CAP
create_clock -name clk_cap -period 1280 [get_ports clk_cap]

# UNCERTAINTY
# Setup is 3% of each period, rounded up to the next femtosecond.
set_clock_uncertainty -setup 28.236 [get_clocks clk_fast]
set_clock_uncertainty -setup 56.471 [get_clocks clk_half]
set_clock_uncertainty -setup 112.942 [get_clocks clk_quarter]
set_clock_uncertainty -setup 38.4 [get_clocks clk_cap]
set_clock_uncertainty -hold 8 [get_clocks {clk_fast clk_half clk_quarter clk_cap}]
