Release 1.4
===========

Release 1.4 is commit ``56f92df``. It leaves the PLL keep-out to the top in
the abstract and the GDS, places a PLL placeholder in every keep-out of the
trial of eight instances (run records, keep-out 1.4), and draws the port
cells in after the tree stage's repair, which brings the SLVT share back to
7.2% (run records, SLVT 1.4). From a clean checkout at that commit, placed
beside the locked limits, ``make signoff`` ran with ``--record`` on four
threads, building the block to GDS first. The sign-off command with
``--release`` then ran on the same database in the same checkout, against
the figures that the first run had just recorded, and passed its record
check (17 of 17) and the lock (3 of 3 items) in 27 minutes. The hand-off
targets ran on that database while the release run went on.

The layout DEF has sha256 ``cddc6272dc8c``, not release 1.3's
``e5a0219041c4``: the tree stage now draws the port cells after its repair,
and the trees, repairs and routes after it follow. A build of the same flow
from release 1.3's placement, made to judge the change, gave the same DEF.

Verdicts
--------

::

   make signoff:            SIGNOFF PASS dogfish_beq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run --release:   SIGNOFF PASS dogfish_beq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_preamble_to_taps_ns=4430.3 bench_cycles=53015 synth_cells=45406 die_area_um2=26324 core_area_um2=24929 cell_area_um2=7334.2 wire_length_um=4.4213e+05 power_mw=42.154 period_ns=0.94118 setup_slack_ns=0.070109 hold_slack_ns=0.013792 timed_endpoints=24504 exceptions=8 excepted_endpoints=28 max_delays_ns=1.28

``make signoff`` wrote its figures to ``runs/signoff.csv`` with
``--record``, so its record check was not applicable. The figures moved
from release 1.3's (setup slack +91.9 to +70.1 ps, the share of SLVT cells
behind it), so a record check against release 1.3's file fails on the
setup figure, as the trial build of the change showed (``fail
setup_slack_ns: 0.070109, recorded as 0.091866``). The file is committed
with this record. ``make signoff`` took 46 minutes with the build and every
own check, and exited with status 0. Coverage reached 100% of lines and
branches; the mutant check caught 28 of 30 in all and 19 of 20 in control
logic (survivors 1 and 31 in all, 100 in control, each treated in the
testbench notes), bench 16 of 16, gate simulation 24 of 24, equivalence of
the routed netlist 6 of 6, DRC and LVS on the GDS with the new outline.

Own checks
----------

On the ``make signoff`` database:

- clock report at SS, FF and TT in function, the eleven macro clock pins
  counted: worst skew 53.5 ps at SS and 32.6 ps at FF (clk_cap), insertion
  259.7 ps (clk_fast), 168.9 ps (clk_cap), 264.5 ps (clk_half) and 231.1 ps
  (clk_quarter) at SS, port registers -8.9 to +24.0 ps from their clock's
  mean, clock slew 42.9 ps at TT;
- clock report in shift: scan_clk 64.0 ps at SS and 33.9 ps at FF with the
  macro clock pins, 57.8 and 33.9 ps among the registers, 5,573 registers
  and 11 macro clock pins timed, as in function;
- crossing report: 6,986 checks a corner, worst skew 43.3 ps at SS and
  24.1 ps at FF, no path ending at a gate;
- SLVT share 7.2% (release 1.3: 11.8%), with the flavours after each stage;
- port cells: 513 cells on data ports, the farthest 9.8 um from its pin;
  the placement fails with 270 cells beyond 10 um, as it must;
- GDS keep-out (new): none of 42 layers has a shape in the keep-out, the
  nearest shape touching its west edge (M1 rails); a copy with one M5 box
  in it fails, as it must;
- floorplan and scan: 53.05% starting utilization, no cell, strap or signal
  wire in the keep-out, 16 chains traced (551, 334 and 335 registers);
- scan shift simulation: 56,155 scan_out and 39,011 register checks, none
  failed;
- four-state reset check, gate-enable check, the five survivor proofs;
- cell count: 54,089 placed cells, 3,485 hold buffers (1,926 flow, 591 ECO
  function, 968 ECO shift) by endpoint class, 539 scan hop buffers;
- drop split: 3.74 mV (0.53%) on VDD and 3.35 mV (0.48%) on VSS, worst drop
  within 0.001 mV of sign-off's and every instance within 0.15 mV; release
  1.1's grid built on the same layout drops 1.57% and 1.44% and fails, as it
  must;
- drop at SS: instance power 30.83 mW at SS on the workload's activity
  (leakage 1.27 mW), and with the 8.4 mW that sign-off adds to the macros,
  3.40 mV (0.54% of 0.63 V) on VDD and 3.05 mV (0.48%) on VSS.

Each check also failed on its bad input, except the drop at SS, which uses
the drop split's limit.

Hand-off
--------

``make handoff``, ``make check-views``, ``make top-trial``, ``make
crossings-doc``, ``make picture`` and ``make ir-map`` ran on the release
database and the ``make signoff`` run's sign-off output, in 13 minutes, and
all passed:

- GDS keep-out check on the hand-off GDS, as in the layout checks;
- hand-off check: 543 pins and two timing views, the keep-out a 37.044 um
  square open on every layer of the abstract; it fails on the bad views,
  which obstruct the keep-out as release 1.3 did, as it must;
- item 9 crossing reports on the sign-off parasitics: 6,986 checks a corner,
  worst register skew 41.7 ps at SS and 24.0 ps at FF;
- views against flat timing: every port within 2.1 ps or pessimistic, in
  both modes at SS and FF (west inputs, hold, shift, SS); the check fails on
  a view without on-chip variation, as it must (north inputs 26.3 ps
  optimistic in setup);
- trial of eight instances with a PLL placeholder in every keep-out: no
  PLL overlaps a block shape, each ``clk_fast`` is on its own PLL's output
  by a wire of 8.55 to 9.69 um, no overflow; 32,704 port slacks, each
  through the views within 1.6 ps of flat timing or pessimistic, none
  negative (worst 51.9 ps setup, 45.2 ps hold); flat sessions of 3.5 to
  3.9 s to read, 1.9 to 2.2 s to time, 1,446 to 1,514 MB; the placement
  fails on release 1.3's abstract, on swapped clocks and on an overflowing
  route, and the check on the FF view timed at SS, as they must.

The crossing table (``doc/crossings.rst``), the layout picture
(``doc/layout.png``) and the drop map (``doc/ir_drop.png``) were rewritten
from this database. The hand-off outputs equal, byte for byte, those of the
build made to judge the change (views table, trial table, PLL wires,
placement report, crossing table, abstract).

Release 1.3 against release 1.4
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Layout DEF sha256
     - ``e5a0219041c4``
     - ``cddc6272dc8c``
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +91.9 ps, +14.9 ps
     - +70.1 ps, +13.8 ps
   * - SLVT share
     - 11.8%
     - 7.2%
   * - Placed cells, hold buffers
     - 53,809, 3,480
     - 54,089, 3,485
   * - Cell area, wire length
     - 7,343 um2, 437,245 um
     - 7,334 um2, 442,125 um
   * - Power at TT on the workload
     - 42.69 mW
     - 42.15 mW
   * - Static drop at TT, VDD / VSS
     - 0.55% / 0.52%
     - 0.53% / 0.48%
   * - Static drop at SS, VDD / VSS (own)
     - 0.58% / 0.54%
     - 0.54% / 0.48%
   * - Worst domain skew, SS / FF
     - 52.5 / 31.8 ps
     - 53.5 / 32.6 ps
   * - scan_clk skew, SS / FF
     - 61.1 / 33.0 ps
     - 64.0 / 33.9 ps
   * - Abstract in the keep-out
     - obstructed on every layer
     - empty on every layer
   * - GDS in the keep-out
     - die outline and blockage marker
     - no shape on any layer
   * - Views against flat timing, worst optimism
     - 1.4 ps
     - 2.1 ps
   * - Trial of eight, worst optimism; PLL in each keep-out
     - 1.8 ps; no PLL
     - 1.6 ps; placed, 8.55 to 9.69 um to clk_fast

Not checked
-----------

- The trial's top has no buffers, clock tree or grid, its wires are global
  routes with estimated parasitics, and the PLL placeholder's output is an
  ideal source.
- The term of the views' optimism that comes from the clock pin was split
  out on release 1.2's layout only.
- The drop at SS is the project's own figure, on typical-only macro views.
