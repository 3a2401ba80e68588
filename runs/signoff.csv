name,figure,value
dogfish_beq,bench_cycles,53015
dogfish_beq,bench_preamble_to_taps_ns,4430.28
dogfish_beq,cell_area_um2,7282.88
dogfish_beq,core_area_um2,24929
dogfish_beq,die_area_um2,26324.2
dogfish_beq,excepted_endpoints,28
dogfish_beq,exceptions,8
dogfish_beq,hold_slack_ns,0.008721
dogfish_beq,max_delays_ns,1.28
dogfish_beq,period_ns,0.941176
dogfish_beq,power_mw,42.228
dogfish_beq,setup_slack_ns,0.112383
dogfish_beq,synth_cells,45689
dogfish_beq,timed_endpoints,24520
dogfish_beq,wire_length_um,431571
dogfish_beq-eco,bench_cycles,53015
dogfish_beq-eco,bench_preamble_to_taps_ns,4430.28
dogfish_beq-eco,cell_area_um2,7340.93
dogfish_beq-eco,core_area_um2,24929
dogfish_beq-eco,die_area_um2,26324.2
dogfish_beq-eco,excepted_endpoints,28
dogfish_beq-eco,exceptions,8
dogfish_beq-eco,hold_slack_ns,0.013792
dogfish_beq-eco,max_delays_ns,1.28
dogfish_beq-eco,period_ns,0.941176
dogfish_beq-eco,power_mw,42.1548
dogfish_beq-eco,setup_slack_ns,0.070109
dogfish_beq-eco,synth_cells,45466
dogfish_beq-eco,timed_endpoints,24508
dogfish_beq-eco,wire_length_um,442360
