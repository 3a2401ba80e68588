Final route: the frozen RTL, and an ECO timed on extracted parasitics
=====================================================================

We rebuilt the frozen RTL (new MSE threshold and step-code reset values) from
a clean checkout with ``make signoff`` on four threads, twice. The first run
failed sign-off on one hold path. The second, after a change to the ECO
stage, passed.

First run: one hold miss in scan shift
--------------------------------------

At commit ``9566e06`` the sign-off command passed 27 checks and failed one:

::

   FAIL  slack        35 of 36 items passed, 1313 s
           fail hold/shift/FF: -0.002273 ns (at least 0), scan_in[3] to u_parser.config_modulus[0]$_DFFE_PP_/SI; 1 of 12048 endpoints miss, by 0.002273 ns in all
   SIGNOFF FAIL dogfish_beq (not signed off): 27 passed; failed: slack

The ECO had read this path as met. Its extraction never reached the timer,
which needs the parasitics through a SPEF, so its figures and repairs went by
estimates from the placement (its "before" figure, -59.3 ps, was even taken
with no wires at all). With the extraction read back per corner the same
database read +3.2 ps on that path. Sign-off still reads it 5.5 ps worse,
because it picks its own reference register for the scan input's budget
(2.5 ps earlier in the tree) and sees a slightly later capture clock.

Fix
---

- The ECO writes its extraction to a SPEF and reads it for the slow and the
  fast corner before it measures or repairs.
- An endpoint within 10 ps of zero hold slack (5 ps for setup) is mended,
  which covers the 5.5 ps by which sign-off reads port paths worse.

On the same routed database the functional pass inserted 1,115 hold buffers
and rerouted 2,179 nets with no router violation. The scan pass then found
nothing to mend:

::

   ECO before  setup WNS 55.3 ps, TNS 0.0 ps, hold WNS 3.2 ps, slew 0, capacitance 0
   ECO 2179 nets routed again
   ECO after   setup WNS 55.2 ps, TNS 0.0 ps, hold WNS 13.9 ps, slew 0, capacitance 0
   ECO before  setup WNS 6186.4 ps, TNS 0.0 ps, hold WNS 10.1 ps, slew 0, capacitance 0
   ECO nothing to mend

Second run: sign-off passes
---------------------------

At commit ``41bd8f9`` the clean rebuild took 6 minutes to GDS and the
sign-off command 57 minutes at four cores, then our own checks 18 minutes.

::

   figures: bench_preamble_to_taps_ns=4430.3 bench_cycles=53015 synth_cells=45156 die_area_um2=26324 core_area_um2=24929 cell_area_um2=7997.6 wire_length_um=4.7131e+05 power_mw=42.497 period_ns=0.94118 setup_slack_ns=0.073383 hold_slack_ns=0.008793 timed_endpoints=24492 exceptions=8 excepted_endpoints=28 max_delays_ns=1.28
   SIGNOFF PASS dogfish_beq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second route (``c656d07``)
     - Final route (``41bd8f9``)
   * - Setup WNS, SS, function (ps)
     - +85.4
     - +73.4
   * - Hold WNS, FF, function (ps)
     - +11.3
     - +14.5
   * - Hold WNS, FF, scan shift (ps)
     - +9.6
     - +8.8
   * - Static drop, VDD / VSS
     - 1.57%
     - 1.57% (11.0 mV) / 1.37% (9.6 mV)
   * - Largest arrival at SS, clk_fast / half / quarter / cap (ps)
     - 286.6 / 250.5 / 252.9 / 168.7
     - 263.3 / 233.6 / 248.5 / 175.3
   * - Skew within each clock at SS (ps)
     - 31.9 / 20.1 / 18.7 / 13.1
     - 34.4 / 27.7 / 14.3 / 22.6
   * - Skew within each clock at FF (ps)
     - 16.8 / 16.5 / 13.2 / 9.9
     - 13.2 / 21.5 / 11.7 / 16.9
   * - Port registers from their clock's mean, SS (ps)
     - -6.5 to +22.6 (clk_fast)
     - -11.1 to +27.2 (all clocks)
   * - Register skew of crossing paths, SS / FF (ps)
     - 52.3 / 28.2
     - 54.1 / 35.9
   * - Clock-gate enables of crossing paths, SS / FF (ps)
     - -96.0 / -60.5
     - -113.2 / -69.1
   * - Largest clock slew at a register, TT (ps)
     - 28.0
     - 30.7
   * - SLVT share of the final netlist
     - 7.3% (4,318 of 59,029)
     - 8.4% (5,146 of 61,184)
   * - Synthesized cells
     - 45,785
     - 45,156
   * - Placed cells, cell area
     - 59,029, 7,817 um2
     - 61,184, 7,998 um2
   * - Router violations, DRC beyond the stock classes, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Power at TT on the workload
     - 42.6 mW
     - 42.5 mW

The clock figures are from our clock and crossing reports on the final DEF
with parasitics extracted afresh; sign-off's own clock check passed at every
corner. The crossing report timed 11,242 crossing checks at each corner,
none cut. Cells, taps and macros fill 58.6% of the core less the keep-out at
the end (13,887 of 23,705 um2, fill cells aside), against 53.1% at the
floorplan. The recorded figures are in ``runs/signoff.csv``.

Third run: the stronger config run
----------------------------------

The ``config`` run now writes step codes that differ from the reset value in
every code and ends with a gap class 1 burst, which catches the step-code
survivor of the second run. At commit ``aaf1f96``, from a clean checkout
again, the layout and every recorded figure came out as in the second run,
and sign-off passed (57 minutes):

::

   PASS  mutants      2 of 2 items passed, 3421 s
   SIGNOFF PASS dogfish_beq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 28 of 30 in all and 18 of 20 in control logic, with
a newly drawn survivor in place of the caught one (a reset value of a tap
accumulator). The testbench notes give each survivor and what we did about
it.

Still open
----------

- The clock-gate enables that crossing paths reach take their gate's clock
  about 110 ps ahead of the gate's own registers. They are listed apart from
  the register skew, with at least 522 ps of setup slack at SS and 109 ps of
  hold slack at FF.
- Four mutants survive the third run: the descriptor expiry, which stays
  open, and three (the divider's reset hold, the error gate's settle term
  and an accumulator reset value) with a written argument, not a proof,
  that no port can differ under legal stimulus.
- Coverage reached 100% of lines (681) and 280 of 281 branches. The branch
  left is a capture reset seen at the end of a burst's last pass.
- The 10 ps margin took 1,115 hold buffers. We have not counted how many of
  them sit on scan paths, which the flow constraints time in every mode.
