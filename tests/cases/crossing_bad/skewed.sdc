# Functional mode with the clock of one tree sum register 100 ps late. The
# register launches into clk_half at the z outputs, but no endpoint's worst
# path starts at it, so only a measurement of every pair sees the skew.
source [file dirname [info script]]/../../../constraints/func.sdc

set late_clock_pin [get_pins {u_fir.u_tree_real.sum[3]*/CLK}]
set leaf_driver [get_pins -of_objects [get_nets -of_objects $late_clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $leaf_driver -to $late_clock_pin 100
