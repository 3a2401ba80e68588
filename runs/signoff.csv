name,figure,value
dogfish_beq,bench_cycles,53015
dogfish_beq,bench_preamble_to_taps_ns,4430.28
dogfish_beq,cell_area_um2,7817.49
dogfish_beq,core_area_um2,25022.5
dogfish_beq,die_area_um2,26420.4
dogfish_beq,excepted_endpoints,28
dogfish_beq,exceptions,8
dogfish_beq,hold_slack_ns,0.009639
dogfish_beq,max_delays_ns,1.28
dogfish_beq,period_ns,0.941176
dogfish_beq,power_mw,42.6269
dogfish_beq,setup_slack_ns,0.085415
dogfish_beq,synth_cells,45785
dogfish_beq,timed_endpoints,24492
dogfish_beq,wire_length_um,467950
