# Functional mode without the port drivers, as the views are written, but with
# the on-chip variation taken out again, so that the view's checks are nominal.
set ::port_drivers 0
source [file dirname [info script]]/../../../constraints/func.sdc
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
