Release 1.6
===========

Release 1.6 is built from its RTL through the whole flow, not as an ECO.
Its RTL carries release 1.5's packet type 5 and three mends: a time base set
empties the descriptor queue and counts its descriptors as missed, a
write-back after a set executed since its bank was paired leaves the ONU's
age long, and the fast clock gate is also enabled by ``rst_n`` low, so that
``mac_ready`` and ``tap_valid`` are low from the first edge of reset. The
crossing report now times every pair of launch and capture register. We
chose a new run over an ECO on release 1.5's database because the mends
touch the sequencer's queue and ONU state and the clock unit, and because an
ECO would have kept release 1.4's arithmetic, against which the sign-off
command's equivalence check left release 1.5 open.

From a clean checkout at ``18d9321``, placed beside the locked limits,
``make signoff SIGNOFF_ARGS=--record`` ran on four threads under signoff
1.6d: it built the block from the RTL to GDS, signed it off and ran every
own check, in 66 minutes, and exited with status 0. The layout DEF has
sha256 ``9888731e268a``. In the same checkout, after ``e3aabee`` (a change
to the views check alone, below), ``make docs`` wrote the hand-off views,
the item 9 reports, the views check, the top trial and the document figures,
and ``signoff run --release`` ran against the figures that the first run had
recorded. CI passed at ``249bca2`` (ten steps, 25 minutes) and at ``374defb``
(ten steps, 12 minutes), on clean clones with an empty HOME.

Verdicts
--------

::

   make signoff:           SIGNOFF PASS dogfish_beq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run --release:  SIGNOFF PASS dogfish_beq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_preamble_to_taps_ns=4430.3 bench_cycles=53015 synth_cells=45689 die_area_um2=26324 core_area_um2=24929 cell_area_um2=7282.9 wire_length_um=4.3157e+05 power_mw=42.228 period_ns=0.94118 setup_slack_ns=0.11238 hold_slack_ns=0.008721 timed_endpoints=24520 exceptions=8 excepted_endpoints=28 max_delays_ns=1.28

The equivalence item compares the synthesized netlist with the RTL and
passes (6 of 6); the rtl item, the routed netlist against the RTL, passes
with 321 of 18,294 compare points resting on 20,000 random cycles, as the
command notes. Coverage is 100% of lines and branches with the five added
cases in the extra bench. The default mutant draw catches 28 of 30 and 19 of
20 (survivors 1, 31 and 100, as on release 1.5's copy under signoff 1.6d).

Against release 1.5
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (ECO)
     - Release 1.6
   * - Setup, function, SS
     - +70.1 ps
     - +112.4 ps
   * - Hold, function / shift, FF
     - +13.8 / +13.8 ps
     - +13.6 / +8.7 ps
   * - Placed cells, hold cells
     - 54,162, 3,485
     - 53,528, 2,484
   * - Synthesized cells, registers
     - 45,466, 5,576
     - 45,689, 5,577
   * - Cell area, wire length
     - 7,340.9 um2, 442,360 um
     - 7,282.9 um2, 431,570 um
   * - Power at TT on the workload
     - 42.155 mW
     - 42.228 mW
   * - Static drop at TT, VDD / VSS
     - 0.53% / 0.48%
     - 0.69% / 0.62%
   * - Static drop at SS, VDD / VSS
     - 0.54% / 0.48%
     - 0.69% / 0.61%
   * - SLVT share
     - 7.2%
     - 10.1%
   * - Worst skew within a domain, SS / FF
     - 53.5 / 32.6 ps (clk_cap)
     - 44.2 ps (clk_quarter) / 23.2 ps (clk_cap)
   * - Port registers from their clock's mean, SS
     - -8.9 to +24.0 ps
     - -7.7 to +26.8 ps
   * - Crossing skew, SS / FF, sign-off parasitics
     - 43.3 / 24.1 ps at 3,494 capture registers' worst setup starts
     - 35.7 / 16.6 ps at 12,500 pairs

The drop rose by about a third with the new placement and is still within
the block's share of 1.0%. The hold cells fell by a thousand; we did not
trace which placement change took them.

Own checks
----------

Every own check of ``make signoff`` passed and failed on its bad input:

- clock report at SS, FF and TT in function and at SS and FF in shift, as
  in the table of the README;
- crossing report on the router's parasitics: 12,500 pairs at each corner,
  12,485 of two registers (1,258 launch and 2,732 capture registers) and 15
  with a port, worst skew 34.5 ps at SS and 15.6 ps at FF, no pair ending at
  a gate; the bad case (one tree sum register's clock 100 ps late) fails;
- SLVT share 10.1%, port cells, GDS keep-out on 42 layers, floorplan and
  scan check, scan shift simulation;
- four-state reset check on the RTL, the power-up reset check from eight
  start states (its bad input, release 1.5's fast gate, fails in cycle 1
  of reset), and both on the routed netlist;
- gate-enable check over the twelve runs, and the six survivor proofs;
- cell count by kind: 53,528 placed cells, 2,484 hold cells (2,343 of the
  flow's repair, 141 of the ECO stage);
- drop split within 0.003 mV of sign-off's, 4.82 mV (0.69%) on VDD and 4.31
  mV (0.62%) on VSS; drop at SS 4.32 mV (0.69%) and 3.85 mV (0.61%); both
  fail on release 1.1's grid;
- the five added cases (213, 11, 8, 6 and 7 results checked), and their
  failing runs: ``invalidate_all`` on release 1.4's RTL at result 64,
  ``time_base_back`` on release 1.5's with 0 of 6 results by the end, and
  ``age_after_set`` on release 1.5's at result 2 (starting step code 6, not
  5).

Hand-off
--------

From ``make docs`` at ``e3aabee`` on the release run's database and its
sign-off parasitics:

- hand-off check: 543 pins and two timing views, the keep-out free in the
  abstract and the GDS; it fails on its bad views;
- crossing reports: 12,500 pairs at each corner, 12,485 of two registers
  (1,258 launch and 2,732 capture registers), none cut and every exception
  with a reason; worst skew -35.7 ps at SS (``load_init`` of the sequencer to
  a tap update accumulator, clk_quarter to clk_half) and 16.6 ps at FF;
- views against flat timing: every port within 1.9 ps or pessimistic, in
  both modes and at both corners (the worst is hold at the west inputs in
  shift at SS); the view written without on-chip variation fails;
- top trial of eight instances with a PLL placeholder in each keep-out:
  32,704 port slacks in four runs, none through the views optimistic beyond
  1.2 ps; its three bad placements fail;
- the crossing table, the layout picture and the drop map of the documents
  (4.82 mV worst on VDD).

What the first builds showed
----------------------------

Three builds came before the release run, each judged by the sign-off
command and the own checks:

- The first (DEF ``a389ed4d0d80``) passed sign-off, but the clock report
  failed: the output port registers stood up to +33.7 ps from the clk_fast
  mean at SS, over the 30 ps of design review B2. The tree stage balances the
  port register branches on placement parasitics, and the routed branches
  came 20 to 27 ps later against the mean than that estimate, on release
  1.4's layout as well (-1.0 ps estimated, +18.8 to +24.0 ps routed). The
  branches are now balanced 20 ps early (``CLOCK_BRANCH_ALLOWANCE``). The
  cell count by kind also stopped there, on two hold cells that the
  floorplan stage's repair adds and placement removes, which no kind
  allowed.
- The second (DEF ``f3171318edd8``) passed the clock report (-4.6 to +25.2
  ps) and sign-off, but the views check found seven ``scan_in`` ports 85.5
  ps optimistic in function mode. With the port branches earlier, the
  latest tree leaves were clk_quarter and clk_half ones, and the scan order
  puts the latest leaf first, so seven chains began at a divided-clock flop.
  Flat timing then takes that clock's setup uncertainty (112.9 ps for
  clk_quarter) at the port, and the views, which time every scan input
  against clk_fast, take clk_fast's (28.2 ps). Each chain of the synchronous
  clocks now starts at its latest clocked clk_fast flop.
- The third is the released layout. Its views check did not end: the flat
  session's path search from ``scan_mode`` in shift at FF ran for 30
  minutes. A port held by case analysis has no path, and both sessions
  already gave ``scan_en`` and ``scan_mode`` no slack, so the flat session
  no longer searches from such a port (``e3aabee``).

Mutant draws with other seeds
-----------------------------

On release 1.6's RTL, ``signoff run --only bench,mutants --seed N`` (three
threads each) gave:

- seed 2: 26 of 30 by the locked bench alone (86.7%) and 27 with the added
  cases, 17 and 18 of 20 in control logic. Survivors: the read-bank
  synchronizer's reset stuck at 0 (10), bit 0 of the window inverted in the
  expiry limit (16), bit 1 of the age increment stuck at 0 (23), the fast
  enable register's condition inverted (94) and the age tick stuck at 0 (95).
- seed 4: 25 of 30 by the locked bench alone (83.3%, under the bar of 26)
  and 27 with the added cases, 19 of 20 in control logic. Survivors: bit 19
  of a constant in the tap output's header mux (11), the read enable of one
  buffer macro inverted (12), a write-data bit of the tap store stuck at 0
  (14), and the capture side's write gate enable stuck at 1 (100).

We did not work through these survivors in this release. Two of them are of
kinds already argued for release 1.5's copy: an edge of the window closer
than a case may place (16) and an age that needs a long counter to change
(23, 95). Survivor 94 now only decides whether the fast gate stays open
after reset, when ``rst_n`` high leaves only the register to enable it: with
the register powered up low, the first edge after the release is lost, and
every register behind the gate is then still held by the domain reset. That
is an argument from the RTL, not run.

What was not run
----------------

- The signal pins were placed again by the new run: 491 of 543 moved
  against release 1.4's layout, by up to 105 um along their edges. No pin
  left its edge or layer, and the top trial passes on the new abstract, but
  no run held the pins to release 1.5's positions.

- No generated case places a time base set in the exact cycle of a tap
  load; the timing corners disagree on its side.
- The survivors of the draws above have no new tests.
- Release 1.5's ECO configuration was run again on its equivalence item
  alone, with the Makefile of ``e019ddf`` (``make eco-final eco-synth``, then
  ``signoff run signoff/dogfish_beq_eco.toml --only equiv -j 6`` in the
  patched copy): it left 6 of 5,576 registers undecided
  (``u_error.gen_output[1].error[12]`` and five more) in 592 s, so the
  ``tool:`` row stands. Its other items were not run again.
