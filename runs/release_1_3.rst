Release 1.3
===========

Release 1.3 is commit ``3e66285``. It carries the port cells (every cell on
a data port's net within 10 um of its pin), the comparison of the views with
flat timing at every port in both modes, the trial of eight instances with
the top's wires timed flat and through the views, and the drop at SS (run
records, views 1.3). From a clean checkout at that commit, placed beside the
locked limits, the block was built to GDS on four threads (``make gds``), and
``make signoff`` ran there with ``--record``. The sign-off command with
``--release`` ran at the same time from a second clean checkout at the same
commit, which built its own database; both layouts have DEF sha256
``e5a0219041c4``. The layout is not release 1.2's (``fb936755aa1a``): the tree
stage moves the port cells, and the trees and repairs after it follow. A
copy of the same commit's flow, built earlier for the views work, gave the
same DEF. The hand-off targets then ran on the ``--release`` run's database
and sign-off output.

Verdicts
--------

::

   make signoff:            SIGNOFF PASS dogfish_beq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run --release:   SIGNOFF PASS dogfish_beq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_preamble_to_taps_ns=4430.3 bench_cycles=53015 synth_cells=45406 die_area_um2=26324 core_area_um2=24929 cell_area_um2=7343.3 wire_length_um=4.3725e+05 power_mw=42.687 period_ns=0.94118 setup_slack_ns=0.091866 hold_slack_ns=0.014946 timed_endpoints=24504 exceptions=8 excepted_endpoints=28 max_delays_ns=1.28

``make signoff`` wrote its figures to ``runs/signoff.csv`` with
``--record``, so its record check was not applicable; the figures file is
committed after the release. The release run's record check compared 17
figures with release 1.2's ``runs/signoff.csv``, which the release commit
carries, and passed. The lock check passed in both (62 locked files, none
missing or changed). The release run took 32 minutes with its own build;
``make signoff``, the build, the sign-off command and every own check after
it, took 52 minutes, and exited with status 0. Coverage reached 100% of
lines (687) and of branches (287); the mutant check caught 28 of 30 in all
and 19 of 20 in control logic (survivors 1 and 31 in all, 100 in control,
each treated in the testbench notes), bench 16 of 16, gate simulation 24 of
24, equivalence of the routed netlist 6 of 6.

Own checks
----------

On the ``make signoff`` database:

- clock report at SS, FF and TT in function, the eleven macro clock pins
  counted: worst skew 52.5 ps at SS and 31.8 ps at FF (clk_cap), insertion
  259.2 ps (clk_fast), 166.9 ps (clk_cap), 265.4 ps (clk_half, at a buffer
  macro's read clock) and 232.6 ps (clk_quarter) at SS, port registers -8.4
  to +22.7 ps from their clock's mean, clock slew 42.9 ps at TT;
- clock report in shift: scan_clk 61.1 ps at SS and 33.0 ps at FF with the
  macro clock pins, 55.4 and 33.0 ps among the registers, 5,573 registers
  and 11 macro clock pins timed, as in function;
- crossing report: 6,986 checks a corner, worst skew 41.6 ps at SS and
  23.3 ps at FF, no path ending at a gate;
- SLVT share 11.8% (release 1.2: 7.2%);
- port cells: 513 cells on data ports, the farthest 9.8 um from its pin
  (``input663`` on ``cap_data[25]``); the placement fails with 270 cells
  beyond 10 um (up to 169.7 um), as it must;
- floorplan and scan: 53.05% starting utilization, no cell, strap or signal
  wire in the keep-out, 16 chains traced (551, 334 and 335 registers);
- scan shift simulation: 56,155 scan_out and 39,011 register checks, none
  failed;
- four-state reset check, gate-enable check, the five survivor proofs;
- cell count: 53,809 placed cells, 3,480 hold buffers (1,914 flow, 609 ECO
  function, 957 ECO shift) by endpoint class, 538 scan hop buffers;
- drop split: 3.86 mV (0.55%) on VDD and 3.63 mV (0.52%) on VSS, worst drop
  within 0.001 mV of sign-off's and every instance within 0.15 mV; release
  1.1's grid built on the same layout drops 1.57% and 1.44% and fails, as it
  must;
- drop at SS: instance power 31.71 mW at SS on the workload's activity
  (leakage 1.44 mW), and with the 8.4 mW that sign-off adds to the macros,
  3.63 mV (0.58% of 0.63 V) on VDD and 3.42 mV (0.54%) on VSS.

Each check also failed on its bad input, except the drop at SS, which uses
the drop split's limit.

Hand-off
--------

``make handoff``, ``make check-views``, ``make top-trial``, ``make
crossings-doc``, ``make picture`` and ``make ir-map`` ran on the release
run's database and sign-off output, in 10 minutes, and all passed:

- hand-off check: 543 pins and two timing views; it fails on the bad views,
  as it must;
- item 9 crossing reports on the sign-off parasitics: 6,986 checks a corner,
  worst register skew 41.2 ps at SS and 23.2 ps at FF, no exception between
  the synchronous clocks;
- views against flat timing: every port within 1.4 ps or pessimistic, in
  both modes at SS and FF (west inputs, hold, shift, SS); the check fails on
  a view without on-chip variation, as it must (north inputs 26.2 ps
  optimistic in setup);
- trial of eight instances with the top's wires: 32,704 port slacks, each
  through the views within 1.8 ps of flat timing or pessimistic, none
  negative; flat sessions of 3.7 to 5.1 s to read, 2.2 to 2.9 s to time,
  1,453 to 1,510 MB; the check fails on the FF view timed at SS, as it must.

The crossing table (``doc/crossings.rst``), the layout picture
(``doc/layout.png``) and the drop map (``doc/ir_drop.png``, VDD the worse
rail, 3.86 mV) that these runs wrote are byte for byte the committed files,
and so are the tables of the views check and of the trial against those of
the earlier copy that the integration notes quote.
