set constraints [file dirname [info script]]

source $constraints/clocks.sdc
source $constraints/derates.sdc

# MODE
# Functional mode holds the divider gates on their counters, the clk_cap mux on
# the clk_cap pin and every scan flop on its D input.
set_case_analysis 0 [get_ports scan_mode]
# With scan_en low the functional clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

source $constraints/boundary.sdc
source $constraints/interfaces.sdc
source $constraints/crossings.sdc
