# CROSSINGS WITH CLK_CAP
# Only the buffer macros, the Gray-coded bank and drop pointers and the two
# domain resets cross between clk_cap and the synchronous clocks, each into the
# first flop of a synchronizer. Each such path is bounded by 1280 ps, the clk_cap
# period, which is the shorter period on every crossing: a Gray word then has at
# most one bit in flight, and a reset edge lands within a cycle of either side.
set into_half [get_pins {u_replay.u_sync_write_bank.stage1*/D u_replay.u_sync_drop.stage1*/D u_replay.u_sync_cap_reset.stage1*/D}]
set into_cap [get_pins {u_capture.u_sync_read_bank.stage1*/D u_capture.u_sync_reset.stage1*/D}]

# Bank and drop pointers and rst_cap, clk_cap into clk_half
set_max_delay -ignore_clock_latency 1280 -from [get_clocks clk_cap] -to $into_half
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_cap] -to $into_half

# Release pointer and rst_half, clk_half into clk_cap
set_max_delay -ignore_clock_latency 1280 -from [get_clocks clk_half] -to $into_cap
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk_half] -to $into_cap
