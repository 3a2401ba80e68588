kind = "block"
kit = "asap7"
cells = 100000                        # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 2                       # static drop per rail

[routing]
top_layer = "M7"                      # signals on M1 to M7, M8 and M9 carry power

[power]
macro_mw = { fakeregfile_128x64 = 1.5, fakeram7_64x256 = 0.8 }

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk_fast"]
modes = ["func"]
period_ns = 0.941176                  # 1.0625 GHz
uncertainty_ns = [0.008, 0.028235]    # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.882353                  # 531.25 MHz
uncertainty_ns = [0.008, 0.056471]

[[timing.clock]]
name = ["clk_quarter"]
modes = ["func"]
period_ns = 3.764706                  # 265.625 MHz
uncertainty_ns = [0.008, 0.112941]

[[timing.clock]]
name = ["clk_cap"]
modes = ["func"]
period_ns = 1.28                      # 781.25 MHz
uncertainty_ns = [0.008, 0.0384]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                      # 100 MHz
uncertainty_ns = [0.008, 0.3]

# PORTS
[[timing.port]]
name = ["clk_fast", "clk_cap"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["cap_data", "cap_valid", "cap_start"]
modes = ["func"]
input_ns = [0.0, 0.58]                # preamble capture, west edge
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["mac_data", "mac_valid", "mac_ready"]
modes = ["func"]
input_ns = [0.0, 0.47]                # descriptors and configuration, north edge
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["tap_data", "tap_valid"]
modes = ["func"]
output_ns = [0.0, 0.375]              # tap output, east edge
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]               # scan, reset and any other port
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "bench_preamble_to_taps_ns"  # FIGURE preamble_to_taps_ns, worst burst of the workload run
max = 4500

# OUTLINE
# The 1.3:1 outline at 53% starting utilization of the core less the keep-out,
# taken from the frozen netlist: 185.0 x 142.3 um.
[[goal]]
figure = "die_area_um2"
max = 26330
