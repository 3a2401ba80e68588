Releases
========

Each release of Dogfish-BEQ was built to GDS from a clean checkout at its
commit and judged there. Releases 1.0 to 1.4 and 1.6 were signed off;
release 1.5 was not, for one item that the sign-off command leaves open. Each run record
holds the verdicts, the reports and what failed or went unchecked. The
tables below compare each release with the one before it.

Release 1.6
-----------

Release 1.6 is built from its RTL through the whole flow. The RTL carries
release 1.5's packet type 5 and three mends: a time base set empties the
descriptor queue, a write-back after a set since its bank was paired leaves
the ONU's age long, and ``mac_ready`` and ``tap_valid`` are low from the
first edge of reset. The crossing report times every pair of launch and
capture register.

+------------+------------------------------------------------------------------+
| Version    | 1.6                                                              |
+------------+------------------------------------------------------------------+
| Commit     | ``18d9321`` (make signoff), ``e3aabee`` (hand-off, --release)    |
+------------+------------------------------------------------------------------+
| Run record | ``runs/release_1_6.rst``                                         |
+------------+------------------------------------------------------------------+
| Sign-off   | SIGNOFF PASS, 28 checks, and 29 with --release                   |
+------------+------------------------------------------------------------------+
| Layout DEF | ``9888731e268a``                                                 |
+------------+------------------------------------------------------------------+
| Against    | setup +70.1 to +112.4 ps, hold +13.8 to +8.7 ps (shift, FF),     |
| release 1.5| 54,162 to 53,528 placed cells, drop 0.53% to 0.69% (VDD, TT),    |
|            | SLVT 7.2% to 10.1%, crossing skew measured at 12,500 pairs,      |
|            | signal pins placed again (491 of 543 moved)                      |
+------------+------------------------------------------------------------------+

Release 1.5
-----------

Release 1.5 adds MAC packet type 5, which invalidates every ONU at once, as
a functional ECO of 73 cells on the routed release 1.4 database: one scan
flop, two decode gates, 66 AND2 gates and four buffers, with 150 nets routed
again and no start cell moved. The RTL, model and test changes are a patch
applied to a copy of the project, which has the ECO's own sign-off
configuration.

+------------+------------------------------------------------------------------+
| Version    | 1.5 (not signed off)                                             |
+------------+------------------------------------------------------------------+
| Commit     | ``c348f2e`` (third run, new tests), ``ff8a76b`` (signoff 1.6d);  |
|            | first run                                                        |
|            | ``88b48d8``, with ``55b1093`` and ``8b9f555`` (ECO own checks    |
|            | and hand-off, after fixes to their targets)                      |
+------------+------------------------------------------------------------------+
| Run record | ``runs/release_1_5.rst`` (the change: ``runs/eco_1_5.rst``)      |
+------------+------------------------------------------------------------------+
| Sign-off   | release 1.4 rebuilt: SIGNOFF PASS, 28 checks, and 29 with        |
|            | ``--release``; ECO: SIGNOFF OPEN, 27 checks, equivalence open    |
|            | as a tool item, and SIGNOFF FAIL with ``--release`` on that item |
+------------+------------------------------------------------------------------+
| Own checks | all pass on the ECO database, with the ECO's equivalence proof   |
|            | standing in for the open item and the drop at SS failing on its  |
|            | new bad input                                                    |
+------------+------------------------------------------------------------------+
| Hand-off   | ``make eco-docs``: views, item 9 reports, views check, top trial |
|            | from the ECO database                                            |
+------------+------------------------------------------------------------------+

The sign-off command's equivalence check compares the ECO netlist, whose
arithmetic is release 1.4's, with a new synthesis of the patched RTL, and
leaves six bits of a product in the error unit undecided at its fixed
budget. Building the operators as release 1.4's synthesis did brought nine
undecided bits down to six, and patience did not move them; signoff 1.6d
leaves nine again. Every other figure of sign-off is release 1.4's, or moves
by the 73 cells.

============================================  ==================  ==================
Figure                                        Release 1.4         Release 1.5
============================================  ==================  ==================
Layout DEF sha256                             ``cddc6272dc8c``    ``2874dca153a8``
Setup slack at SS (sign-off)                  +70.1 ps            +70.1 ps
Hold slack at FF (sign-off)                   +13.8 ps            +13.8 ps
Registers, placed cells                       5,573, 54,089       5,574, 54,162
Power at TT on the workload                   42.154 mW           42.155 mW
Static drop at TT, VDD / VSS                  0.53% / 0.48%       0.53% / 0.48%
Static drop at SS, VDD / VSS (own)            0.54% / 0.48%       0.54% / 0.48%
SLVT share                                    7.2%                7.2%
Sign-off equivalence                          proved              6 registers open
============================================  ==================  ==================

Release 1.4
-----------

Release 1.4 leaves the PLL keep-out at the southeast corner to the top. The
abstract has no obstruction or pin in it on any layer, the GDS has no shape
in it (its outline is the die less the keep-out), and the trial of eight
instances places a PLL placeholder in every keep-out and clocks each
instance from it. The tree stage now draws the port cells in after its
repair, which brings the SLVT share from 11.8% back to 7.2%.

+------------+------------------------------------------------------------------+
| Version    | 1.4                                                              |
+------------+------------------------------------------------------------------+
| Commit     | ``56f92df``                                                      |
+------------+------------------------------------------------------------------+
| Run record | ``runs/release_1_4.rst`` (keep-out: ``runs/keepout_1_4.rst``,    |
|            | SLVT share: ``runs/slvt_1_4.rst``)                               |
+------------+------------------------------------------------------------------+
| Sign-off   | ``make signoff``: SIGNOFF PASS, 28 checks (its figures recorded, |
|            | so no record comparison); ``signoff run --release``: SIGNOFF     |
|            | PASS, 29 checks (record 17 of 17 against the figures that the    |
|            | first run recorded)                                              |
+------------+------------------------------------------------------------------+
| Own checks | as in release 1.3, with the GDS keep-out check (new) and the     |
|            | flavours after each stage: all pass                              |
+------------+------------------------------------------------------------------+
| Hand-off   | ``make handoff``, ``make check-views``, ``make top-trial`` (with |
|            | a PLL placeholder in every keep-out), ``make crossings-doc``:    |
|            | all pass on the release database                                 |
+------------+------------------------------------------------------------------+

Release 1.3's abstract obstructed the keep-out on every layer, and its GDS
carried the die's outline and the keep-out's placement blockage over it, so
a top could not place the PLL where the requirements put it. LEF gives a
macro a non-rectangular outline only by an OVERLAP layer, which the kit's
technology LEF lacks, so the abstract keeps the rectangle as its SIZE and
leaves the corner empty. The router took the PLL's wire through the corner,
and the macro placement command refused the PLL until told to allow the
overlap, which the integration notes now ask of the top. The SLVT rise came
from the port-cell draw ahead of the tree stage's repair: it left long wires
behind the moved output buffers, the repair rebuilt the block's buffering,
and the global-route repair then turned about 2,400 adder-tree cells to
SLVT.

============================================  ==================  ==================
Figure                                        Release 1.3         Release 1.4
============================================  ==================  ==================
Layout DEF sha256                             ``e5a0219041c4``    ``cddc6272dc8c``
Setup slack at SS (sign-off)                  +91.9 ps            +70.1 ps
Hold slack at FF (sign-off)                   +14.9 ps            +13.8 ps
SLVT share                                    11.8%               7.2%
Placed cells                                  53,809              54,089
Hold buffers                                  3,480               3,485
Power at TT on the workload                   42.69 mW            42.15 mW
Static drop at TT, VDD / VSS                  0.55% / 0.52%       0.53% / 0.48%
Static drop at SS, VDD / VSS (own)            0.58% / 0.54%       0.54% / 0.48%
Views against flat timing, worst optimism     1.4 ps              2.1 ps
Trial of eight, worst optimism                1.8 ps              1.6 ps
Keep-out in the abstract and the GDS          obstructed, drawn   empty
============================================  ==================  ==================

Release 1.3
-----------

Release 1.3 makes the timing views agree with flat timing at every port.
They are within 3 ps of it, or pessimistic, in both modes at SS and FF, with
no tolerance of a port's own and no margin for the top to keep. The trial of
eight instances with the top's wires, timed flat with every instance's
netlist and parasitics, agrees with them.

+------------+------------------------------------------------------------------+
| Version    | 1.3                                                              |
+------------+------------------------------------------------------------------+
| Commit     | ``3e66285``                                                      |
+------------+------------------------------------------------------------------+
| Run record | ``runs/release_1_3.rst`` (view work: ``runs/views_1_3.rst``)     |
+------------+------------------------------------------------------------------+
| Sign-off   | ``make signoff``: SIGNOFF PASS, 28 checks (its figures recorded, |
|            | so no record comparison); ``signoff run --release``: SIGNOFF     |
|            | PASS, 29 checks (record 17 of 17 against release 1.2)            |
+------------+------------------------------------------------------------------+
| Own checks | clock report in function and in scan shift, crossing report,     |
|            | SLVT share, port cells (new), floorplan and scan, scan shift     |
|            | simulation, four-state reset check, gate-enable check, survivor  |
|            | proofs, cell count by kind, drop split by layer, drop at SS      |
|            | (new): all pass                                                  |
+------------+------------------------------------------------------------------+
| Hand-off   | ``make handoff``, ``make check-views`` (every port, both modes,  |
|            | SS and FF), ``make top-trial`` (eight instances with the top's   |
|            | wires, flat and through the views), ``make crossings-doc``: all  |
|            | pass on the release database                                     |
+------------+------------------------------------------------------------------+

The views read hold at ``scan_in[6]`` and ``scan_in[12]`` 4.3 ps better than
flat timing because those inputs' first cells stood 72 and 52 um from their
pins. A view stands for that wire by one capacitance at the pin, the top's
driver is timed into it, and the view's own check assumes an ideal ramp at
the pin. The paths, term by term, and the same term at every other input,
are in the record of the view work (``runs/views_1_3.rst``). With the top's
wires hung on them, outputs whose buffers stood up to 170 um from their pins
read hold up to 4.1 ps better through the views in the same way. The flow
now draws every cell on a data port's net to within 10 um of its pin
(``flow/port_cells.tcl``, checked by ``make port-cells``), and the
comparison covers every port, in both modes, with one tolerance of 3 ps, no
skipped port and no margin for the top. The views' delay arcs stay nominal,
since a Liberty arc holds one table for early and late and the timer did not
apply a derate group in the view. The integration notes therefore give the
top one rule: derate every cell and net delay, the instances included, by
0.95 early and 1.05 late, and no check arc.

Worst optimism of the views against flat timing, setup / hold in ps, release
1.2 → release 1.3 (a negative figure is pessimistic; release 1.2's layout
timed with this release's check on its own sign-off parasitics;
``make check-views``):

============  =====================  =======================  =====================  =======================
Group         Function, SS           Function, FF             Shift, SS              Shift, FF
============  =====================  =======================  =====================  =======================
north inputs  1.0 / 0.9 → 1.0 / 1.0  0.7 / 0.1 → 0.7 / 0.1    1.0 / 0.9 → 1.0 / 1.0  0.7 / 0.1 → 0.7 / 0.1
north output  0.3 / 0.7 → 0.3 / 0.8  -0.3 / 0.6 → -0.3 / 0.6  0.3 / 0.7 → 0.3 / 0.8  -0.3 / 0.6 → -0.3 / 0.6
east outputs  1.1 / 1.1 → 0.6 / 1.2  0.2 / 0.8 → -0.2 / 0.8   1.1 / 1.1 → 0.6 / 1.2  0.2 / 0.8 → -0.1 / 0.8
west inputs   0.7 / 2.5 → 0.4 / 0.8  0.1 / 1.7 → 0.1 / 0.4    1.4 / 3.2 → 1.2 / 1.4  0.7 / 1.8 → 0.7 / 0.5
resets        0.9 / 1.2 → 1.0 / 0.8  0.5 / 0.5 → 0.6 / 0.3    0.9 / 1.9 → 1.0 / 1.1  0.6 / 0.6 → 0.5 / 0.3
scan inputs   1.1 / 4.3 → 1.1 / 0.9  0.7 / 3.5 → 0.8 / 0.3    1.1 / 4.3 → 1.1 / 1.1  0.7 / 3.5 → 0.8 / 0.3
scan outputs  1.3 / 1.0 → 0.6 / 1.0  0.5 / 0.7 → 0.0 / 0.7    1.8 / 1.0 → 0.6 / 1.0  0.4 / 0.7 → -0.1 / 0.7
============  =====================  =======================  =====================  =======================

The trial of eight instances (``make top-trial``) now routes the top's wires
globally from a top port for every pin to the instances, one row of eight in
all four orientations, and times the top in both modes at SS and FF twice.
It is timed through the views, and flat with each instance's routed netlist
and sign-off parasitics and the same wires. Every one of the 32,704 port
slacks through the views is within 1.8 ps of its flat slack or pessimistic
(east outputs, hold at SS), and none is negative. A flat session of the
eight instances, about 430,000 cells, took under 10 s and 1.5 GB in the
router (one instance 0.4 GB, two 0.6 GB). The check fails when the top is
timed at SS through the FF view.

Requirements item 7 reads its targets at SS, and sign-off computes the drop
at TT. On the workload's activity with the instance power at SS (0.63 V, 100
C), the drop split's solver gives 0.58% of 0.63 V on VDD (3.63 mV) and 0.54%
on VSS (3.42 mV), within the block's share of 1.0% at both corners
(``make ir-ss``). The instance power at SS is lower than at TT (31.7 against
34.3 mW without the 8.4 mW that sign-off adds to the macros), but the
current is 4% higher at the lower supply.

+--------------------------------+------------------------------+------------------------------+
| Figure                         | Release 1.2                  | Release 1.3                  |
+================================+==============================+==============================+
| Views against flat timing,     | 4.3 ps (scan inputs, hold,   | 1.4 ps (west inputs, hold,   |
| worst optimism                 | SS); shift mode compared at  | shift, SS); every port       |
|                                | the scan ports only, 7 ps    |                              |
|                                | margin asked of the top      |                              |
+--------------------------------+------------------------------+------------------------------+
| Cells on a data port's net     | 271, up to 169.7 um          | none, farthest 9.8 um        |
| beyond 10 um of the pin        |                              |                              |
+--------------------------------+------------------------------+------------------------------+
| Trial of eight instances       | ideal top wires, views only  | global-routed top wires,     |
|                                |                              | flat and views, within 1.8   |
|                                |                              | ps                           |
+--------------------------------+------------------------------+------------------------------+
| Static drop at TT, VDD / VSS   | 0.53% / 0.50%                | 0.55% / 0.52%                |
| (sign-off)                     |                              |                              |
+--------------------------------+------------------------------+------------------------------+
| Static drop at SS, VDD / VSS   | not computed                 | 0.58% / 0.54%                |
| (own)                          |                              |                              |
+--------------------------------+------------------------------+------------------------------+
| Hold buffers, flow and ECO,    | 3,469                        | 3,480                        |
| both modes                     |                              |                              |
+--------------------------------+------------------------------+------------------------------+
| Placed cells                   | 54,140                       | 53,809                       |
+--------------------------------+------------------------------+------------------------------+
| Cell area                      | 7,339 um2                    | 7,343 um2                    |
+--------------------------------+------------------------------+------------------------------+
| Setup at SS, function / shift  | +77.8 ps / +6.16 ns          | +91.9 ps / +6.17 ns          |
+--------------------------------+------------------------------+------------------------------+
| Hold at FF, function / shift   | +14.2 / +14.2 ps             | +14.9 / +14.9 ps             |
+--------------------------------+------------------------------+------------------------------+
| SLVT share                     | 7.2%                         | 11.8%                        |
+--------------------------------+------------------------------+------------------------------+
| Power at TT on the workload    | 42.21 mW                     | 42.69 mW                     |
| (estimate, typical-only macro  |                              |                              |
| views)                         |                              |                              |
+--------------------------------+------------------------------+------------------------------+
| Signal wire length             | 442,294 um                   | 437,245 um                   |
+--------------------------------+------------------------------+------------------------------+
| Worst skew within a domain, SS | 54.9 / 33.3 ps (clk_cap)     | 52.5 / 31.8 ps (clk_cap)     |
| / FF                           |                              |                              |
+--------------------------------+------------------------------+------------------------------+
| Skew within scan_clk in shift, | 65.5 / 34.0 ps               | 61.1 / 33.0 ps               |
| SS / FF                        |                              |                              |
+--------------------------------+------------------------------+------------------------------+

The SLVT share rose from 7.2% to 11.8%, within the 25% limit. Most of the
rise is synthesized cells that timing repair turned to SLVT (2,883 of them
in release 1.2's netlist, 4,864 now) and repair buffers (803 to 1,128).
Which paths drove it on the new placement was not traced, and this stays
open.

Release 1.2
-----------

+------------+------------------------------------------------------------------+
| Version    | 1.2                                                              |
+------------+------------------------------------------------------------------+
| Commit     | ``5ab30b0``                                                      |
+------------+------------------------------------------------------------------+
| Run record | ``runs/release_1_2.rst`` (grid work: ``runs/power_grid.rst``)    |
+------------+------------------------------------------------------------------+
| Sign-off   | ``make signoff``: SIGNOFF PASS, 28 checks (its figures recorded, |
|            | so no record comparison); ``signoff run --release``: SIGNOFF     |
|            | PASS, 29 checks (record 17 of 17)                                |
+------------+------------------------------------------------------------------+
| Own checks | clock report in function and now in scan shift (macro clock pins |
|            | counted), crossing report, SLVT share, floorplan and scan, scan  |
|            | shift simulation, four-state reset check, gate-enable check,     |
|            | survivor proofs, cell count by kind and hold buffers by endpoint |
|            | class, drop split by layer: all pass                             |
+------------+------------------------------------------------------------------+
| Hand-off   | ``make handoff``, ``make check-views``, ``make top-trial``,      |
|            | ``make crossings-doc``: all pass on the release database         |
+------------+------------------------------------------------------------------+

The drop was read layer by layer from sign-off's solution (Dogfish-BEQ plan,
Power grid; design review, Power grid; run records, power grid), and the
grid was changed where the drop arose:

- At the buffer macros, a third of the block's current on a twentieth of its
  area, the M7 junctions and M6 took 7.7 mV of 11.0 mV. Each VDD junction
  ran 3.2 um along M7 to an M8 strap. Each M6 strap now lies under the M8
  strap of its own net, and the buffer macros have M6 and M7 straps of their
  own up to every M8 strap.
- West of the buffer macros the macros' halo had cut an M5 strap, and the
  rails there ran 11 um from the edge's strap to the macro clock buffers
  (7.9 mV on VSS). The core's M5 straps now stand 5.4 um apart, with a pair
  inside those rows and one at the west edge.
- ``make ir-split`` splits the drop of each rail by layer group, checks that
  its own solution is sign-off's, and fails above the block's share of 1.0%
  per rail, which sign-off does not judge. ``make ir-map`` draws the worse
  rail (``doc/ir_drop.png``).

Two changes of the tree came with the release. The chains' order by clock
leaf had hung long SI wires on the outputs of FIR operand flops, which
slowed their functional paths and made the repair after the tree start from
-53.5 ps. Each hop over 10 um now gets a buffer beside its driving flop, and
the SLVT share is back to 7.2%. The clock report now times scan_clk in shift
with the clock gates' test condition taken out, and the buffer macros' read
clocks hang at their leaf's level, so that scan_clk stays within 80 ps in
shift (65.5 ps at SS, 84.1 ps on the release 1.1 layout).

+--------------------------------+------------------------------+------------------------------+
| Figure                         | Release 1.1                  | Release 1.2                  |
+================================+==============================+==============================+
| Static drop, VDD / VSS         | 1.57% / 1.32%                | 0.53% / 0.50%                |
+--------------------------------+------------------------------+------------------------------+
| Hold buffers, flow and ECO,    | 2,856                        | 3,469                        |
| both modes                     |                              |                              |
+--------------------------------+------------------------------+------------------------------+
| Placed cells                   | 53,479                       | 54,140 (539 scan hop         |
|                                |                              | buffers)                     |
+--------------------------------+------------------------------+------------------------------+
| Cell area                      | 7,306 um2                    | 7,339 um2                    |
+--------------------------------+------------------------------+------------------------------+
| Setup at SS, function          | +73.4 ps                     | +77.8 ps                     |
+--------------------------------+------------------------------+------------------------------+
| Hold at FF, function / shift   | +15.3 / +15.3 ps             | +14.2 / +14.2 ps             |
+--------------------------------+------------------------------+------------------------------+
| SLVT share                     | 14.4%                        | 7.2%                         |
+--------------------------------+------------------------------+------------------------------+
| Power at TT on the workload    | 42.38 mW                     | 42.21 mW                     |
| (estimate, typical-only macro  |                              |                              |
| views)                         |                              |                              |
+--------------------------------+------------------------------+------------------------------+
| Signal wire length             | 437,321 um                   | 442,294 um                   |
+--------------------------------+------------------------------+------------------------------+
| Worst skew within a domain, SS | 53.4 / 34.3 ps (clk_cap)     | 54.9 / 33.3 ps (clk_cap)     |
| / FF                           |                              |                              |
+--------------------------------+------------------------------+------------------------------+
| Skew within scan_clk in shift, | 84.1 / 53.6 ps (measured     | 65.5 / 34.0 ps               |
| SS / FF                        | since)                       |                              |
+--------------------------------+------------------------------+------------------------------+

The hold buffers grew by 613 on the new placement and trees, 32 read inputs
of the buffer macros among them. The record judges the loss (run records,
power grid).

Release 1.1
-----------

Release 1.1 builds from its own checkout at ``818aa23`` (record
``runs/release_1_1.rst``).

+------------+------------------------------------------------------------------+
| Version    | 1.1                                                              |
+------------+------------------------------------------------------------------+
| Commit     | ``818aa23``                                                      |
+------------+------------------------------------------------------------------+
| Run record | ``runs/release_1_1.rst`` (recovery and closure run:              |
|            | ``runs/hold_recovery.rst``)                                      |
+------------+------------------------------------------------------------------+
| Sign-off   | ``make signoff``: SIGNOFF PASS, 29 checks (record 17 of 17);     |
|            | ``signoff run --release``: SIGNOFF PASS, 29 checks               |
+------------+------------------------------------------------------------------+
| Own checks | clock report (macro clock pins counted), crossing report, SLVT   |
|            | share, floorplan and scan, scan shift simulation, four-state     |
|            | reset check, gate-enable check, survivor proofs, cell count by   |
|            | kind and hold buffers by endpoint class: all pass                |
+------------+------------------------------------------------------------------+
| Hand-off   | ``make handoff`` (views, item 9 reports, hand-off check),        |
|            | ``make check-views``, ``make top-trial``,                        |
|            | ``make crossings-doc``: all pass, with the same views and        |
|            | figures as on the closure database                               |
+------------+------------------------------------------------------------------+

The hold buffers had four causes, each fixed where it arose (Dogfish-BEQ
plan, Clock budgets, Hold at the memories, Scan chain order; design review,
Hold recovery):

- The memory hold margin was a round 50 ps. Derived from the kit's own
  sequential cells it is 0 ps at FF, where hold is repaired, and 31 ps at
  SS, which the flow checks after repair and after the ECO.
- The macros took their clock as late as their nearest register leaf. Each
  macro clock pin now hangs one tree level ahead of it, within the skew
  limits.
- The scan chains were stitched before the tree, so neighbours often sat on
  leaves far apart in arrival. After the tree each chain is ordered leaf by
  leaf from the latest arrival to the earliest.
- The north input registers shared the output registers' branch, late
  against the clk_fast mean from which the port budgets count. They have a
  branch of their own ahead of the mean.

+--------------------------------+------------------------------+------------------------------+
| Figure                         | Release 1.0                  | Release 1.1                  |
+================================+==============================+==============================+
| Hold buffers, flow and ECO,    | 9,675                        | 2,856 (target at most 4,800) |
| both modes                     |                              |                              |
+--------------------------------+------------------------------+------------------------------+
| Placed cells                   | 59,865                       | 53,479                       |
+--------------------------------+------------------------------+------------------------------+
| Cell area                      | 7,822 um2                    | 7,306 um2                    |
+--------------------------------+------------------------------+------------------------------+
| Power at TT on the workload    | 42.53 mW                     | 42.38 mW                     |
| (estimate, typical-only macro  |                              |                              |
| views)                         |                              |                              |
+--------------------------------+------------------------------+------------------------------+
| Static drop, VDD / VSS         | 1.57% / 1.58%                | 1.57% / 1.32%                |
+--------------------------------+------------------------------+------------------------------+
| Setup at SS, function          | +85.2 ps                     | +73.4 ps                     |
+--------------------------------+------------------------------+------------------------------+
| Hold at FF, function / shift   | +15.0 / +4.2 ps              | +15.3 / +15.3 ps             |
+--------------------------------+------------------------------+------------------------------+
| Worst skew within a domain, SS | 34.3 / 21.3 ps (registers    | 53.4 / 34.3 ps (clk_cap,     |
| / FF                           | only)                        | macro clock pins counted)    |
+--------------------------------+------------------------------+------------------------------+

A hold exception at the capture port registers in shift was tried and taken
out, because sign-off keeps the hold check of every clocked port. 1,460 of
the 2,856 buffers serve those ports, 893 of them in shift (run records, hold
recovery).

Release 1.0
-----------

Release 1.0 builds from its own checkout at ``d98a9a0`` (record
``runs/release.rst``).

+------------+------------------------------------------------------------------+
| Version    | 1.0                                                              |
+------------+------------------------------------------------------------------+
| Commit     | ``d98a9a0``                                                      |
+------------+------------------------------------------------------------------+
| Run record | ``runs/release.rst`` (closure run: ``runs/closure.rst``)         |
+------------+------------------------------------------------------------------+
| Sign-off   | ``make signoff``: SIGNOFF PASS, 29 checks;                       |
|            | ``signoff run --release``: SIGNOFF PASS, 29 checks               |
+------------+------------------------------------------------------------------+
| Own checks | clock report, crossing report, SLVT share, floorplan and scan,   |
|            | scan shift simulation, four-state reset check, gate-enable       |
|            | check, survivor proofs, cell count: all pass                     |
+------------+------------------------------------------------------------------+
| Hand-off   | ``make handoff`` (views, item 9 reports, hand-off check),        |
|            | ``make check-views``, ``make top-trial``: all pass               |
+------------+------------------------------------------------------------------+

Release 1.0 signed off every target of the requirements at SS and FF in both
modes on its own database, with the figures in its record.
