include = "signoff/dogfish_beq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
# The kit's views serve for layout and timing; simulation uses our own models,
# which keep the macros' pin names.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan, stitched by location after global placement and ordered by clock leaf after the tree"

# CROSSINGS
# Only the Gray pointers and the two domain resets cross between clk_cap and
# clk_half, and the burst data crosses inside the buffer macros. The reset pins
# are timed to their own clocks at the port and are no crossing.
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.publish_gray", "u_capture.lost_gray"]
to = ["u_replay.u_sync_write_bank.stage1", "u_replay.u_sync_drop.stage1"]
gated_by = ["u_clocks.rst_half", "u_replay.u_sync_cap_reset.q"]
reason = "Gray-coded bank pointer and drop count from clk_cap into clk_half. One bit changes per step, and a bank is read only after its pointer has passed the synchronizer. The second stage is cleared by the read side's reset or by the capture reset once seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_replay.release_gray"]
to = ["u_capture.u_sync_read_bank.stage1"]
gated_by = ["u_clocks.rst_cap", "u_capture.u_sync_reset.q"]
reason = "Gray-coded release pointer from clk_half back into clk_cap. One bit changes per release. The second stage is cleared by the capture reset or by the read side's reset once seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.rst_half"]
to = ["u_capture.u_sync_reset.stage1"]
modes = ["func"]
reason = "the read side's domain reset, seen by the capture side so that both pointer pairs return to zero together"

[[crossing]]
scheme = "reset"
from = ["u_clocks.rst_cap"]
to = ["u_replay.u_sync_cap_reset.stage1"]
modes = ["func"]
reason = "the capture side's domain reset, seen by the read side so that both pointer pairs return to zero together"

# UNUSED PORT BITS
[[allow]]
what = "unread_input"
names = ["mac_data[24]", "mac_data[25]", "mac_data[26]", "mac_data[27]", "mac_data[28]", "mac_data[29]", "mac_data[30]", "mac_data[31]", "mac_data[32]", "mac_data[33]", "mac_data[34]", "mac_data[35]", "mac_data[36]", "mac_data[37]", "mac_data[38]", "mac_data[39]", "mac_data[40]", "mac_data[41]", "mac_data[42]", "mac_data[43]", "mac_data[44]", "mac_data[45]", "mac_data[46]", "mac_data[47]", "mac_data[56]", "mac_data[57]", "mac_data[58]", "mac_data[59]"]
reason = "no packet type uses mac_data bits 47:24 or 59:56, so the parser drops them at the port register"

# ADDED CASES
# The locked testbench knows only its twelve runs, so the cases added since
# release 1.4 run in a copy of it with their names added to its list.
[[extra_bench]]
top = "beq_added_tb"
files = ["tb/beq_added_tb.sv"]
plusargs = ["+test=invalidate_all", "+test=lost_count", "+test=saturation", "+test=time_base_back", "+test=age_after_set"]
