Release 1.5
===========

Release 1.5 adds MAC packet type 5, invalidate all, as an ECO on the routed
release 1.4 database (run records, ECO 1.5). It is not signed off: the ECO's
sign-off configuration leaves its equivalence item open, as a fault of the
command, and the project's own proof stands in for it.

From a clean checkout at ``88b48d8``, placed beside the locked limits,
``make signoff`` ran with ``--record`` on four threads. It rebuilt release
1.4's database, signed it off, applied the ECO, and ran the ECO's
configuration in the patched copy, the ECO's equivalence proof and the own
checks on the ECO database, in 1 hour 49 minutes. It exited with status 2,
because two of the ECO's own checks failed for reasons of their targets, not
of the design; both were fixed (``c1b070c``, ``55b1093``) and the ECO's own
checks ran again at ``55b1093`` in the same checkout, and the hand-off
targets at ``8b9f555`` after a third such fix. The sign-off command
with ``--release`` then ran on both databases. CI passed at ``88b48d8``
(nine steps, 12 minutes).

The rebuilt release 1.4 database has layout DEF sha256 ``cddc6272dc8c``, as
released, and the ECO database ``2874dca153a8``, the same as the trial
builds of the ECO.

Release run with the new tests
------------------------------

From a clean checkout at ``c348f2e``, placed beside the locked limits,
``make signoff SIGNOFF_ARGS=--record`` ran on four threads under signoff
1.6d, with the saturation case in the ECO's extra bench, the power-up reset
check and the reset check on the routed netlist among the own checks, and
the patched model that lets a time base set win over a write-back's age
(run records, ECO 1.5). It took 3 hours 12 minutes, beside CI and two mutant
draws for part of it, and ended without an error. Release 1.4's database
was rebuilt (DEF ``cddc6272dc8c``) and the ECO's again (``2874dca153a8``),
and the recorded figures did not move, so the record file is unchanged.

::

   make signoff, release 1.4:   SIGNOFF PASS dogfish_beq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff, ECO:           SIGNOFF OPEN dogfish_beq-eco (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

   OPEN  equiv        5 of 6 items passed, 1486 s
           error registers: 9 of 5576 registers' next states are undecided: u_error.gen_output[1].error[10], ... and 4 more [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 2996 s  (survivors 1, 31 and 100, as in the run below)

- The equivalence item, tried again, leaves the same nine registers
  undecided, and ``make eco-equivalence`` proves the ECO netlist again. The
  tool row stands.
- Frozen 6 of 6, goals 6 of 6, bench 16 of 16, coverage 3 of 3, gate
  simulation 24 of 24: the figures of the run below.
- ``make eco-case``: the three cases pass on the patched RTL (213, 11 and 8
  results checked), and ``invalidate_all`` fails on release 1.4's RTL at
  result 64.
- ``make powerup-check``: its bad input fails, and the eight start states
  pass on the patched RTL. ``make xcheck-netlist``: the run without reset
  fails on both netlists; the four-state run passes on release 1.4's netlist
  and on the ECO netlist, and the eight start states pass on the ECO
  netlist.
- Every other own check on both databases passes and fails on its bad
  input, the cell count by kind with 54,162 placed cells on the ECO
  database.

The ECO configuration was not run with ``--release``: its equivalence item
is open, so it would fail there. The base was not run with ``--release``
again; it passed at ``ff8a76b`` on the same DEF.

Release run on signoff 1.6d
---------------------------

From a clean checkout at ``ff8a76b``, placed beside the locked limits,
``make signoff SIGNOFF_ARGS=--record`` ran again on four threads, under
signoff 1.6d, with the ECO's second case (``lost_count``) in the extra bench
and the cell count by kind on the ECO database (run records, ECO 1.5). It
rebuilt release 1.4's database (DEF ``cddc6272dc8c`` again) and the ECO's
(``2874dca153a8`` again), and took 3 hours 40 minutes, sharing the machine with the mutant draws,
CI and a ``--release`` run of the base (1 hour 49 minutes in the first run).
It exited with status 0. The recorded figures did not
move, so the record file is unchanged. The base configuration then ran with ``--release`` in the same
checkout (its own output folder), and passed. The ECO configuration was not
run with ``--release`` again: its equivalence item is still open, so it
would fail on that item, as it did at ``88b48d8``. CI passed at ``d5696ae``
(nine steps, 26 minutes beside the other runs).

::

   make signoff, release 1.4:   SIGNOFF PASS dogfish_beq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   make signoff, ECO:           SIGNOFF OPEN dogfish_beq-eco (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record
   --release, release 1.4:      SIGNOFF PASS dogfish_beq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   OPEN  equiv        5 of 6 items passed, 1296 s
           error registers: 9 of 5576 registers' next states are undecided: u_error.gen_output[1].error[10], ... and 4 more [open: tool: ...]

The figures of both configurations equal those of the first run, below. What
differs:

- The equivalence item leaves nine registers undecided (``error[10]`` to
  ``[18]``), against six in the first run; eight threads on the same
  database also gave nine (run records, ECO 1.5). The tool row stands.
- The ECO's bench check and gate simulation run the twelve locked runs, as
  before (16 and 24 items). The extra bench's two cases run in the coverage
  and mutant checks, where every run must pass with no mutant on, and in
  ``make eco-case`` (the release 1.5 case passing, and failing on release
  1.4's RTL at result 64; the lost-preamble count case was added to that
  target at ``d5696ae``, since CI runs it, and passes there with 11 results
  checked). Coverage is 100% of lines and branches.
- The ECO's mutant draw catches 28 of 30 and 19 of 20, as before, but its
  third survivor is another: the draw now sets release 1.4's survivor on the
  reset value of ``acc_yy_imag`` aside by rule and draws in its place
  ``~rst`` stuck at 0 in ``line_valid_next`` of the replay, which survives.
  That mutant opens the FIR lanes' clock one ``clk_half`` cycle late at the
  start of each pass, so only the first line of the pass, whose outputs are
  not counted, can differ (an argument from the RTL, not proved). The
  gate-enable check catches it: with the mutant put in by hand, each of its
  twelve runs stops at the first pass (``GATE ENABLE MISMATCH fir at
  2017.881 ns in run registers: registered 0, unregistered 1``). The base
  configuration's draw keeps release 1.4's three survivors.
- Own checks on the ECO database, in ``make eco-checks``: all pass, each also
  failing on its bad input, with the first run's figures. Clock report at
  SS, FF and TT in both modes; crossing report, 6,988 checks a corner; SLVT
  share 7.2%; port cells; GDS keep-out on 42 layers; scan shift simulation
  through the ECO's chain list; four-state reset check; gate-enable check;
  the six survivor proofs on the patched RTL; drop split 3.74 mV (0.53%) on
  VDD and 3.35 mV (0.48%) on VSS, within 0.001 mV of sign-off's; drop at SS
  3.40 mV (0.54%) and 3.05 mV (0.48%), and 1.93% / 1.45% on its bad input;
  the release 1.5 case; and, new, the cell count by kind, 54,162 placed
  cells with the 73 of the function ECO. The ECO's own equivalence proof
  (``make eco-equivalence``) passes and fails on a netlist that misses
  valid flop 5.

Verdicts
--------

::

   make signoff, release 1.4:   SIGNOFF PASS dogfish_beq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --release, release 1.4:      SIGNOFF PASS dogfish_beq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff, ECO:           SIGNOFF OPEN dogfish_beq-eco (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record
   --release, ECO:              SIGNOFF FAIL dogfish_beq-eco (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, rebuilt, levels, faults
   figures (ECO): bench_preamble_to_taps_ns=4430.3 bench_cycles=53015 synth_cells=45466 die_area_um2=26324 core_area_um2=24929 cell_area_um2=7340.9 wire_length_um=4.4236e+05 power_mw=42.155 period_ns=0.94118 setup_slack_ns=0.070109 hold_slack_ns=0.013792 timed_endpoints=24508 exceptions=8 excepted_endpoints=28 max_delays_ns=1.28

The open item::

   OPEN  equiv        5 of 6 items passed, 870 s
           error registers: 6 of 5576 registers' next states are undecided: u_error.gen_output[1].error[12], u_error.gen_output[1].error[13], ... and 1 more [open: tool: ...]

Its reason and the attempts before it are in run records, ECO 1.5. The ECO
configuration runs in the patched copy, which has no locked folder beside
it, so its lock check had nothing to compare. The copy's limits file is the
locked one, which the base configuration's lock check compared (3 of 3).
Release 1.4's figures were recorded again unchanged, and the ECO's recorded
for the first time. The ECO's ``--release`` passed its record check.

ECO sign-off, by item: frozen 6 of 6 (placement, pins, pin order, outline,
clock tree with the new register's sink excepted), goals 6 of 6 (73 cells
added, 0 removed, 0 moved, 150 nets routed again against a bound of 240),
bench 16 of 16, coverage 100% of lines and branches by the design's own
bench, mutants 28 of 30 and 19 of 20 (release 1.4's three survivors), gate
simulation 24 of 24 on the resynthesized and the ECO netlists, rtl 7 of 7
(5,243 registers proved, the rest over 64 random runs), slack 36 of 36,
DRC, LVS, grid, routing, power and drop.

Own checks on the ECO database
------------------------------

- equivalence (``make eco-equivalence``): the ECO netlist equal, register by
  register, to the patched RTL's word-level reference, with a checked
  certificate; a copy with valid flop 5's gate tied open fails at that flop;
- clock report: the same as release 1.4's at SS, FF and TT in function and
  in shift, worst domain skew 53.5 ps at SS and 32.6 ps at FF (clk_cap),
  scan_clk 64.0 and 33.9 ps, 5,574 registers and 11 macro clock pins timed;
- crossing report: 6,988 checks a corner (release 1.4: 6,986), worst skew
  43.3 ps at SS and 24.1 ps at FF;
- SLVT share 7.19%, 3,894 of 54,162 cells; port cells 513, the farthest
  9.8 um from its pin; GDS keep-out: none of 42 layers has a shape in it;
- scan shift simulation through the ECO's chain list: 5,574 registers,
  56,154 scan_out and 39,018 register checks, none failed;
- four-state reset check and gate-enable check on the patched RTL, the five
  survivor proofs on the patched RTL;
- drop split 3.74 mV (0.53%) on VDD and 3.35 mV (0.48%) on VSS, within
  0.001 mV of sign-off's; drop at SS 3.40 mV (0.54%) and 3.05 mV (0.48%), at
  30.83 mW at SS;
- the release 1.5 case (``make eco-case``): 213 results checked, 15 optional
  results seen and 15 cut, BENCH PASS; on release 1.4's RTL it fails at
  result 64.

Each check also failed on its bad input. The drop at SS now has one:
release 1.1's grid on the same layout, at the same power, drops 1.93% on VDD
and 1.45% on VSS, over the block's 1.0%.

The first run of the ECO's own checks, at ``88b48d8``, failed twice:

- The sequencer-load proof's harness instantiates the sequencer with
  ``.*`` and lacked the new input, so the proof stopped at elaboration. The
  patch now gives the harness the input, free, and the proof passes.
- The copy's make, asked for the floorplan and scan check, found no
  placement database in the ECO build and rebuilt synthesis, floorplan and
  placement there, writing the new placement's DEF and chain list through
  the links into release 1.4's build. Release 1.4's sign-off had read
  neither file, and they were restored from the release 1.4 build, whose
  outputs are the same. The copy's make now remakes no stage of release 1.4,
  and the floorplan check, which judges the unchanged placement, runs on the
  base only.

The first run of the ECO's hand-off targets, at ``55b1093``, failed too. The
hand-off target calls the view check in a recursive make, which does not
inherit the flags that held the stages, so that make rebuilt the whole flow
from the patched RTL over the ECO database and wrote its stage DEFs through
the links into release 1.4's build; the views check then failed, 1,889
ports apart, on that layout. None of the sign-off runs or own checks had
read those files after they changed. The ECO database was restored from a
build of the same ECO (DEF ``2874dca153a8``), release 1.4's stage files from
the release 1.4 build, and the copy's make now takes every stage as it
stands in recursive makes too (``FROZEN_BUILD``, ``8b9f555``). The ECO's
final stage then ran again from the run's own routed ECO database, and the
hand-off targets ran at ``8b9f555``.

Hand-off
--------

``make eco-docs`` ran at ``8b9f555`` on the ECO database, with the ECO run's
sign-off output, and every target passed:

- hand-off views from the ECO database: the abstract, the pin order and the
  constraints are byte for byte release 1.4's; the chain list differs in
  chain 1 (one register more, ``scan_out[1]`` inverted); the timing views,
  netlist, parasitics and GDS are new; the hand-off check passes (543 pins,
  two timing views) and fails on the bad views, as it must;
- item 9 crossing reports: 6,988 checks a corner; the clk_fast to
  clk_quarter group has 42 paths (41 in release 1.4), the new decode among
  them, worst setup 258.1 ps at SS (259.9 ps), worst skew as before;
- views against flat timing: every port within 2.1 ps or pessimistic, in
  both modes at SS and FF, as in release 1.4; every port slack moved by at
  most 0.46 ps from release 1.4's (``mac_ready``, SS); the check fails on a
  view without on-chip variation, as it must;
- trial of eight instances with a PLL placeholder in every keep-out: no
  overlap, no overflow, 32,704 port slacks within 1.6 ps of flat timing or
  pessimistic (worst 51.9 ps setup, 45.2 ps hold), the bad cases failing as
  they must.

The crossing table, the layout picture and the drop map in ``doc/`` were
written from this database.


Release 1.4 against release 1.5
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Layout DEF sha256
     - ``cddc6272dc8c``
     - ``2874dca153a8``
   * - Setup slack at SS (function, shift), sign-off
     - +70.1 ps, +6.158 ns
     - +70.1 ps, +6.158 ns
   * - Setup slack at FF and TT (function), sign-off
     - +280.2 ps, +221.9 ps
     - +280.2 ps, +221.9 ps
   * - Hold slack at FF, SS and TT (both modes), sign-off
     - +13.8, +39.4, +23.0 ps
     - +13.8, +39.4, +23.0 ps
   * - Registers, placed cells, cell area
     - 5,573, 54,089, 7,334.2 um2
     - 5,574, 54,162, 7,340.9 um2
   * - Wire length, vias
     - 442,125 um, 557,049
     - 442,360 um, 557,580
   * - Power at TT on the workload
     - 42.154 mW
     - 42.155 mW
   * - Static drop at TT, VDD / VSS
     - 0.53% / 0.48%
     - 0.53% / 0.48%
   * - Static drop at SS, VDD / VSS (own)
     - 0.54% / 0.48%
     - 0.54% / 0.48%
   * - SLVT share
     - 7.2%
     - 7.2%
   * - Equivalence in sign-off
     - 6 of 6
     - 5 of 6, 6 registers undecided (tool item); 9 under signoff 1.6d

Not checked
-----------

- The ECO's equivalence item is open in sign-off; the project's proof
  stands in for it.
- The default mutant draw took no mutant from the new logic. Of three other
  draws, one took a mutant of the new logic, which the release 1.5 case
  catches; their 16 survivors in release 1.4's logic, 15 of them open, are
  in run records, ECO 1.5.
- In the first run, the cell count by kind did not run on the ECO database;
  it does from ``3212455`` (Release run on signoff 1.6d).
- ``make eco-docs`` (hand-off views, views check, top trial) was not run
  again at ``ff8a76b``; both layout DEFs have the sha256 of the first run,
  on which it ran at ``8b9f555``.
- As in release 1.4, the trial's top has no buffers, clock tree or grid, and
  the drop at SS is the project's own figure on typical-only macro views.
