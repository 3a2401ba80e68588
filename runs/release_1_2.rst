Release 1.2
===========

Release 1.2 is commit ``5ab30b0``. It carries the power grid and the two
tree changes of the grid work (run records, power grid). From a clean
checkout at that commit the block was built to GDS on four threads (``make
gds``, about 8 minutes), and ``make signoff`` ran there with ``--record``. The sign-off command with ``--release`` ran beside it
from a second clean checkout at the same commit, on a copy of that build's
database, into its own output folder. The layout has DEF sha256
``fb936755aa1a``, the same as the grid work's final run (run records, power
grid), so the figures below hold for both. The hand-off targets then ran on
the release run's database and sign-off output.

An earlier pair of these runs, on the same layout, was lost with the
machine before it was recorded, so both runs were made again from the
start; the figures below are all from the second pair. In that earlier
pair the first ``make signoff`` had failed 20 checks with missing files,
because a sign-off process of a stopped run still wrote into the same
output folder; no such process ran beside the runs recorded here.

Verdicts
--------

::

   make signoff:            SIGNOFF PASS dogfish_beq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run --release:   SIGNOFF PASS dogfish_beq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_preamble_to_taps_ns=4430.3 synth_cells=45406 placed_cells=54140 die_area_um2=26324 cell_area_um2=7338.7 wire_length_um=442294 power_mw=42.214 ir_drop_pct=0.529 setup_slack_ns=0.077761 hold_slack_ns=0.014161 timed_endpoints=24504 exceptions=8 excepted_endpoints=28

``make signoff`` wrote its figures to ``runs/signoff.csv`` with
``--record``, so its record check was not applicable; the figures file is
committed after the release. The release run's record check compared 17
figures with the ``runs/signoff.csv`` of release 1.1, which the release
commit carries, and passed: every figure lay within 2% of it. The release
run took 56 minutes; ``make signoff``, the sign-off command and every own
check after it, took 84 minutes, and exited with status 0. Coverage reached
100% of lines and of branches, and the mutant check caught 28 of 30 in all
and 19 of 20 in control logic (survivors 31 and 100, as in release 1.1).

Own checks
----------

On the release database:

- clock report at SS, FF and TT in function, with the eleven macro clock
  pins counted: worst skew 54.9 ps at SS and 33.3 ps at FF (clk_cap),
  insertion 259.6 ps (clk_fast), 170.8 ps (clk_cap), 265.4 ps (clk_half, at
  a buffer macro's read clock) and 230.9 ps (clk_quarter) at SS, port
  registers -8.8 to +22.2 ps from their clock's mean, clock slew 42.9 ps at
  TT;
- clock report in shift: scan_clk 65.5 ps at SS and 34.0 ps at FF with the
  macro clock pins, 58.3 and 34.0 ps among the registers (sign-off's
  ``clock_skew_ns`` reads 58.3 ps), 5,573 registers and 11 macro clock pins
  timed, as in function; the bad case with the kit's clock gate cells times
  303 registers in shift and fails;
- crossing report: 6,986 checks a corner, worst skew 43.6 ps at SS and
  23.2 ps at FF, no path ending at a gate;
- SLVT share 7.2%; floorplan and scan: 53.05% starting utilization, no
  cell, strap or signal wire in the keep-out, 16 chains traced;
- scan shift simulation: 56,155 scan_out and 39,011 register checks, none
  failed;
- four-state reset check, gate-enable check, the five survivor proofs;
- cell count: 54,140 placed cells, 3,469 hold buffers (1,901 flow, 598 ECO
  function, 970 ECO shift) by endpoint class, 539 scan hop buffers;
- drop split: 3.70 mV (0.53%) on VDD and 3.49 mV (0.50%) on VSS, worst drop
  equal to sign-off's and every instance within 0.15 mV; release 1.1's
  grid built on the same layout drops 1.57% and 1.44% and fails, as it must.

Each check also failed on its bad input.

Hand-off
--------

``make handoff``, ``make check-views``, ``make top-trial`` and ``make
crossings-doc`` ran on the release run's database and its sign-off output
(``SIGNOFF_FINAL``), and all passed:

- hand-off check: 543 pins and two timing views; it fails on the bad views,
  as it must;
- item 9 crossing reports on the sign-off parasitics: 6,986 checks a corner,
  worst register skew 41.9 ps at SS and 22.9 ps at FF, no exception between
  the synchronous clocks;
- views against flat timing: the functional views within 1.3 ps in setup and
  2.5 ps in hold, the shift views within 1.8 ps at the scan outputs and
  4.3 ps (SS) and 3.5 ps (FF) at the scan inputs, inside the 7 ps margin;
  the check fails on a view without on-chip variation, as it must;
- trial of eight instances: every instance with the same slacks at SS and
  FF, none negative, within 0.1 ps of the single view.

The hand-off targets took 13 minutes. The integration notes, the crossing
table (``doc/crossings.rst``), the layout picture and the drop map
(``doc/layout.png``, ``doc/ir_drop.png``) come from the same layout: the
table, the picture (``make picture``) and the map (``make ir-map`` on the
release run's output; VDD is the worse rail, 3.70 mV) that these runs wrote
are byte for byte the committed files.
