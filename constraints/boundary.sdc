# DRIVERS
# The hand-off timing views leave them out (::port_drivers 0), because a
# timing model counts the clock port's driver into every arc.
if { ![info exists ::port_drivers] || $::port_drivers } {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_fast clk_cap}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
        [get_ports {rst_n cap_rst_n scan_en scan_mode scan_in[*] cap_data[*] cap_valid cap_start mac_data[*] mac_valid}]
}

# LOADS
set_load 10 [get_ports mac_ready]
set_load 5 [get_ports {tap_data[*] tap_valid scan_out[*]}]
