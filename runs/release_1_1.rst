Release 1.1
===========

Release 1.1 is commit ``818aa23``. It carries the hold recovery (run
records, hold recovery) and the closure run's figures in
``runs/signoff.csv``. From a clean checkout at that commit we built the
block to GDS, then ran ``make signoff`` on four threads and the sign-off
command with ``--release`` beside it on the same database (its own output
folder). The layout came out the same as the closure run's at ``84e86f0``
to the byte (DEF sha256 ``37474722cbaf``). The hand-off targets then ran on
that database.

Verdicts
--------

::

   make signoff:            SIGNOFF PASS dogfish_beq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run --release:   SIGNOFF PASS dogfish_beq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_preamble_to_taps_ns=4430.3 bench_cycles=53015 synth_cells=45406 die_area_um2=26324 core_area_um2=24929 cell_area_um2=7305.6 wire_length_um=4.3732e+05 power_mw=42.382 period_ns=0.94118 setup_slack_ns=0.073426 hold_slack_ns=0.015277 timed_endpoints=24504 exceptions=8 excepted_endpoints=28 max_delays_ns=1.28

The record check compared 17 figures with ``runs/signoff.csv`` and passed in
both. The release run took 42 minutes beside ``make signoff``. Coverage
reached 100% of lines (687) and of branches (287), and the mutant check
caught 28 of 30 in all and 19 of 20 in control logic.

``make signoff`` took 58 minutes and its own checks all passed on the
release database: clock report at SS, FF and TT with the eleven macro clock
pins counted (worst skew 53.4 ps at SS and 34.3 ps at FF, clk_cap), crossing
report at SS and FF (6,886 checks a corner, worst skew 44.3 ps at SS and
24.3 ps at FF, no path ending at a gate), SLVT share 14.4%, floorplan and
scan (53.05% starting utilization, 16 chains traced), scan shift simulation
with the capture ports driven at every shift edge (56,155 scan_out and
39,011 register checks, none failed), four-state reset check, gate-enable
check (all twelve runs, no mismatch), the five survivor proofs (each failing
first without its rule) and the cell count (53,479 placed cells, 2,856 hold
buffers by endpoint class). Each check also failed on its bad input, as it
must, the new ones among them: a hold buffer that drives nothing, and a
capture port register with its scan enable tied low.

Sign-off also gives a figure ``clock_skew_ns`` of 73.9 ps, which it neither
limits nor defines in its help. Our clock report gives the skew within each
domain in functional mode (53.4 ps at SS, 34.3 ps at FF, clk_cap, with the
macro clock pins counted). It cannot give shift mode: with ``scan_en`` held
high the timer passes no clock edge through the clock gates, and the
registers behind them come out untimed. The skew within scan_clk in shift
is therefore not measured by a report of ours. Sign-off's clocks check passes
in both modes (the tree, the clock slew and the port registers' offsets).

Hand-off
--------

``make handoff`` wrote the abstract, the timing views of both modes and
corners, the netlist, the sign-off parasitics, the pin order and the chain
list written from the final database, and passed the hand-off check (543
pins, two views). Its item 9 reports passed at SS and FF on the sign-off
parasitics (6,886 crossing checks a corner, worst skew 45.8 and 24.6 ps),
and ``make crossings-doc`` wrote their table into the documents. ``make
check-views`` passed (no view optimistic beyond 3 ps, or the stated 7 ps at
the scan inputs in shift, where the views read up to 5.3 ps better than flat
timing), and ``make top-trial`` timed the eight instances at SS and FF with
no group of negative slack.

The same four targets had already run on the closure run's database, and
the integration notes, the crossing table and the layout picture were
brought up to date from that run. On the release database every view, the
abstract, the pin order, the chain list and the netlist came out the same to
the byte, and the reports, the view comparison and the trial gave the same
figures.

What stays open
---------------

The README's list under Closed and open holds, with its reasons:

- the two mutant survivors on written arguments and the timing-dependent
  branch case, as in release 1.0
- the views' scan-input margin in shift and the untried flat timing of
  eight instances with parasitics
- 1,460 hold buffers at the capture port registers, which sign-off's hold
  check at every clocked port and the 0 ps minimum input delay require
- the setup repair after the new tree starting from -53.5 ps on the FIR
  adder tree, for a reason not found, with the SLVT share at 14.4%
- the memory hold margin, which rests on the kit's flops standing in for
  the memories, and every figure that rests on their typical-only views
- the skew within scan_clk in shift, which no report of ours measures, and
  sign-off's own clock skew figure (73.9 ps), which it neither limits nor
  defines
