Closure: clock-gate enables of crossing paths, and a fixed outline
=================================================================

The final route passed sign-off, but the crossing report had listed the
clock-gate enables of crossing paths apart from the 80 ps skew limit of
requirements item 7. A gate's latch captures its enable, so the gate is a
register of the crossing. With the gates counted, the report fails on the
final route's database at SS:

::

   launch       capture         paths    worst_setup     worst_hold   worst_skew  register_skew    gate_skew
   clk_half     clk_fast         1304          115.1           78.4       -106.5           54.1       -106.5
   clk_quarter  clk_half         1899          280.7           48.5       -113.2          -34.8       -113.2
   CROSSING REPORT FAIL: skew over 80.0 ps at the crossing registers and gates:

At FF the same gates read -58.7 and -69.1 ps and pass. The cause is the tree
below each gate, about 110 ps at SS, which puts the gate's clock pin ahead of
every leaf of its domain, the launching registers of the other clock
included.

Fix
---

Every enable term that comes from another clock is now registered in the
gate's own clock, in a flop on the ungated branch (``lanes_open`` in the FIR
array on clk_fast, ``load_toggle_half`` in the error unit and the tap update
on clk_half). At an edge that is also an edge of the slower clock the flop
takes the slower register's next value, selected by the divider count, so
the registered enable equals the old one in every cycle (Dogfish-BEQ plan,
Clock-gate enables). Three flops were added at ``7492d55``. The plan's change
was read against the requirements alone, and its cases C1 to C7 are in the
design review. ``make gate-enable-check`` runs all twelve bench runs with a
checker bound to the three units and finds the registered enable equal to
the old term at every edge of the gate's clock (778,939 FIR and 389,329
checks in each clk_half unit), and fails on an inverted select.

The outline is fixed in the flow settings at 185.004 x 142.290 um, the die of
the frozen netlist, which the locked limits now bound at 26,330 um2. The
floorplan check reports 53.05% of the core less the keep-out for the new
netlist (53.09% before) and fails below 53%.

Runs
----

- Trial route at ``7492d55`` (the working tree's build, eight threads): the
  crossing report passed at both corners with no gate among the crossing
  endpoints. The new flops sit with their domain's leaves (``lanes_open``
  230.2 ps, ``load_toggle_half`` 210.1 and 211.2 ps, ``div_count[1]`` 248.0 ps
  at SS), and the next-value paths keep 394.3 ps of setup slack into
  ``lanes_open`` and 1,348.3 ps into ``load_toggle_half``.
- Hold margin trial: the same tree with the flow's ``HOLD_SLACK_MARGIN`` at
  5 ps instead of 15, to GDS and through the ECO (sign-off not run). The flow
  placed 436 fewer hold buffers, and the ECO added 426 more on the routed
  database, so the placed count fell by 8 cells only (59,857 against
  59,865). The margin moves repair ahead of routing rather than adding
  cells, and we kept it.
- Closure run: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
  at ``d42927d`` on four threads, 79 minutes in all.

::

   figures: bench_preamble_to_taps_ns=4430.3 bench_cycles=53015 synth_cells=45406 die_area_um2=26324 core_area_um2=24929 cell_area_um2=7822.1 wire_length_um=4.7582e+05 power_mw=42.53 period_ns=0.94118 setup_slack_ns=0.085203 hold_slack_ns=0.004238 timed_endpoints=24504 exceptions=8 excepted_endpoints=28 max_delays_ns=1.28
   SIGNOFF PASS dogfish_beq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CROSSING REPORT PASS: 10544 crossing checks timed at slow, none cut and every exception with a reason; skew within 80.0 ps
   CROSSING REPORT PASS: 10544 crossing checks timed at fast, none cut and every exception with a reason; skew within 80.0 ps

Every own check passed on the same database: clock report at SS, FF and TT,
crossing report, SLVT share, floorplan and scan, scan shift simulation
(56,155 scan_out checks and 39,011 register checks, none failed), four-state
reset check, gate-enable check and the cell count, each with its failing
case. The mutant survivor proofs were added after this run.

Item 7 before and after
-----------------------

"Before" is the final route at ``41bd8f9``, "after" the closure run. Skew and
insertion delay are from our clock report, crossing skew from the crossing
report, slack and drop from the sign-off command.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Before, SS / FF
     - After, SS / FF
   * - Setup, function
     - >= 0
     - +73.4 / +304.1 ps
     - +85.2 / +282.3 ps
   * - Setup, scan shift
     - >= 0
     - +6.198 / +6.422 ns
     - +6.177 / +6.414 ns
   * - Hold, function
     - >= 0
     - +40.3 / +14.5 ps
     - +39.7 / +15.0 ps
   * - Hold, scan shift
     - >= 0
     - +28.2 / +8.8 ps
     - +34.4 / +4.2 ps
   * - Skew within each domain, worst (clk_fast, clk_half, clk_quarter, clk_cap)
     - 80 ps
     - 34.4, 27.7, 14.3, 22.6 / 13.2, 21.5, 11.7, 16.9 ps
     - 34.3, 21.6, 11.0, 10.5 / 21.1, 21.3, 11.8, 9.5 ps
   * - Skew between the synchronous clocks at crossing registers
     - 80 ps
     - 54.1 / 35.9 ps
     - 57.1 / 35.0 ps
   * - The same at clock-gate enables of crossing paths
     - 80 ps
     - -113.2 / -69.1 ps (fails at SS)
     - none: no crossing path ends at a gate
   * - Insertion delay, clk_fast and clk_cap (largest arrival)
     - 350 ps
     - 263.3, 175.3 / 154.1, 104.8 ps
     - 263.6, 169.3 / 161.6, 99.6 ps
   * - Insertion delay through a divider, clk_half and clk_quarter
     - 420 ps
     - 233.6, 248.5 / 145.2, 154.6 ps
     - 225.0, 223.1 / 142.1, 140.0 ps
   * - SLVT share of cells
     - 25%
     - 8.4%
     - 7.0% (4,210 of 59,865)
   * - Static IR drop per rail, VDD / VSS
     - 2%
     - 1.57% / 1.37%
     - 1.57% / 1.58%

The thinnest figure is hold in scan shift at FF, +4.2 ps at the capture data
inputs (``cap_data[72]`` to ``u_capture.port_data[72]``). The ECO mends to
10 ps on its own extraction, and sign-off reads these port paths about 6 ps
worse because it takes its own reference register for the input budget.

Worst paths
-----------

From the sign-off command's timing reports (``scripts/worst_paths.py``). The
reports keep the five worst paths of each capture clock and of the
max-delay exceptions, so a clock pair appears only with paths among the
worst of its group. Slack in ns.

Function, setup at SS:

.. list-table::
   :header-rows: 1

   * - Clock pair
     - Five worst
     - Worst path
     - What limits it
   * - clk_fast to clk_fast
     - +0.0852, +0.0938, +0.0974, +0.0985, +0.0990
     - ``u_fir.gen_lane[4].operand_x_input[1]`` to ``u_fir.u_tree_imag.gen_level[4].heap[5]``
     - the Booth rows and the first compression levels of a lane in one clk_fast cycle; the third and fifth are ``rst_n`` into the tap output registers, on its port budget
   * - clk_half to clk_half
     - +0.1443, +0.1456, +0.1460, +0.1479, +0.1480
     - ``u_update.error_y[1]`` to ``u_update.gen_lane[0].acc_yy_real[13]``
     - the sign-data product, step shift and saturating add of edge 8 of the adaptation loop
   * - clk_fast to clk_quarter
     - +0.2966, +0.3064, +0.3072, +0.3073, +0.3083
     - ``u_parser.write_pointer[2]`` to ``u_parser.invalidate_command``
     - the rate buffer's read-out and decode, which the crossing gives one clk_fast cycle
   * - clk_cap to clk_cap
     - +0.3450, +0.3459, +0.3530, +0.3561, +0.3563
     - ``cap_rst_n`` to ``u_capture.beat[5]``
     - the capture reset's port budget into the beat counter
   * - clk_half to clk_cap, max delay
     - +0.7019, +0.9859, +0.9878
     - ``u_clocks.rst_half`` to ``u_capture.u_sync_reset.stage1``
     - the 1.28 ns bound on the wire to a synchronizer's first stage
   * - clk_cap to clk_half, max delay
     - +0.9476, +1.0430
     - ``u_clocks.rst_cap`` to ``u_replay.u_sync_cap_reset.stage1``
     - the same bound

Function, hold at FF:

.. list-table::
   :header-rows: 1

   * - Clock pair
     - Five worst
     - Worst path
     - What limits it
   * - clk_fast to clk_fast
     - +0.0150, +0.0151, +0.0152, +0.0153, +0.0154
     - ``u_tap_out.tap_data[83]`` to ``u_tap_out.tap_data[101]`` (scan input)
     - neighbouring registers on a chain, repaired up to the flow's 15 ps margin
   * - clk_cap to clk_cap
     - +0.0157, +0.0158, +0.0159, +0.0159, +0.0160
     - ``u_capture.port_data[91]`` to ``u_capture.write_data[91]``
     - a register-to-register stage with no logic, repaired up to the margin
   * - clk_quarter to clk_quarter
     - +0.0166, +0.0182, +0.0185
     - ``u_parser.config_step_codes[7]`` to ``u_sequencer.shadow_step_codes[2]``
     - the shadow copy of a configuration register, repaired up to the margin
   * - clk_half to clk_half
     - +0.0168, +0.0171, +0.0173, +0.0175, +0.0183
     - ``u_replay.line_y[18]`` to ``u_replay.line_x[28]``
     - the sample delay line's shift, repaired up to the margin
   * - clk_fast to clk_quarter
     - +0.0182, +0.0189
     - ``u_tap_out.tap_data[153]`` to ``u_sequencer.queue_time[2][19]``
     - a chain link across the clocks, repaired up to the margin

Scan shift, setup at SS: the five worst are ``rst_n`` into the tap output
registers (+6.1767, +6.1784, +6.1896, +6.1960, +6.2002), on the 10 ns shift
clock. Scan shift, hold at FF: the five worst are capture data inputs into
the capture port registers (+0.0042, +0.0046, +0.0054, +0.0058, +0.0119),
which take the root through the clock mux in shift and sit at the ECO's
margin less the 6 ps by which sign-off reads port paths worse.

Cells the flow adds
-------------------

``make cell-kinds`` on the closure run. The placed count leaves out tap and
end cells (3,357), fill and decap (67,180) and the seven macros, as the
sign-off command's count does.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells in the final database
     - Setting that drives it
   * - Synthesized logic kept as it was
     - 42,431
     -
   * - Tie cells
     - 473
     - constants left by synthesis
   * - Port buffers
     - 511
     - the flow's port buffering
   * - Placement repair
     - 3,582
     - timing-driven placement, slew and capacitance limits
   * - Setup repair, buffers and rebuilt logic
     - 725 and 2,217
     - ``SETUP_SLACK_MARGIN`` = 10 ps
   * - Clock tree, own trunks and branches, tree builder
     - 31 and 220
     - the clock script's trunk, branch and delay cells, 12 ps balance tolerance
   * - Hold repair after the tree and at global route
     - 7,573
     - ``HOLD_SLACK_MARGIN`` = 15 ps, and 58 ps of hold uncertainty at the memory clock pins
   * - ECO hold repair, function and scan shift
     - 1,146 and 956
     - the ECO's 10 ps hold margin on its own extraction
   * - Placed cells
     - 59,865
     - 45,406 synthesized

We kept each margin, for these reasons:

- The flow's 15 ps hold margin covers the difference between the flow's
  estimated parasitics and the extraction. At 5 ps the ECO mended the
  difference on the routed database instead, for the same cell count.
- The 50 ps of extra hold uncertainty at the memory clock pins is kept in
  both modes, because the memories have a typical view only and its hold
  checks at SS and FF are not known. Sign-off times those paths on the same
  typical view and marks them as estimates.
- The ECO's 10 ps covers the 4 to 6 ps by which sign-off reads port paths
  worse than the ECO (final route, first run). At 4.2 ps of shift hold at FF
  it is already the thinnest margin in the block.
- The 10 ps setup margin costs few cells (725 buffers), and setup has 85 ps
  to spare.

Scan shift alone took 956 ECO hold buffers. Chain neighbours in shift are
clocked through the root with the dividers bypassed, so their skew differs
from function and the flow's repair, which runs on the flow constraints with
scan_en free, leaves them to the ECO.

Not checked here
----------------

- Setup and hold through the memories rest on their typical-only views.
- The hold margin trial was not taken through sign-off, only through the
  ECO's own timing.
- The count of cells by kind infers a kind from the names that each step
  gives its cells and from the stage where a cell first appears.
