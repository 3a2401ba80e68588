include = "signoff/dogfish_beq.limits.toml"
name = "dogfish_beq-eco"
design = "design.json"

# Release 1.5's invalidate-all packet, as an ECO on the routed release 1.4
# database. This configuration runs in the patched copy of the project, whose
# build/ holds the ECO database in flow/, the resynthesised patched RTL in
# synth/ and release 1.4's database in base/.
[files]
synth = "build/synth/synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# FROZEN
[frozen]
start = "build/base/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_parser.invalidate_all_command$_DFF_P_"]
reason = "the new register is a new sink on the clock leaf of invalidate_command; no other cell of the tree changes"

# ECO TARGETS
# From the netlist change and its placement, before the route: one register,
# two decode gates, 66 gating AND2s and four buffers are added, nothing is
# removed or moved, and the 148 nets on the new cells are routed again. The
# detailed router may also move wires of other nets where the new pins and
# wires need their tracks; those are bounded by the 92 nets with wires on M1,
# M2 or V1 over a new cell, which the ECO stage counts before it routes.
[[goal]]
figure = "cells_added"
max = 73

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 240

# NEW CASES
# The locked testbench knows only its twelve runs, so the release 1.5 case,
# the lost-preamble count case and the saturation case run in a bench made
# from it with their names added to its list.
[[extra_bench]]
top = "beq_eco_tb"
files = ["tb/beq_eco_tb.sv"]
plusargs = ["+test=invalidate_all", "+test=lost_count", "+test=saturation"]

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
