Power grid
==========

Release 1.1 dropped 11.0 mV (1.57%) on VDD at the west buffer macro
``u_buf1`` and 9.2 mV (1.32%) on VSS beside a macro clock buffer, so the
integration notes could leave the top only 0.43% and 0.68% of the 2% per
rail. The aim of this work was at most 1.0% per rail for the block, as
sign-off measures it, with every other target unchanged.

Reading the drop
----------------

``make ir-split`` solves each rail seven times with OpenROAD's solver on the
final layout and sign-off's instance power, making one layer group ideal
after another from the mesh down to the rails. The drop that each group
takes away is its share, so the shares add up to the whole drop. Its first
solution must equal sign-off's: on release 1.1 the worst drop agreed within
0.001 mV and every instance within 0.21 mV (the tap-store macros, whose
voltage is read at one point). A via level is counted with the layer above
it. The FIR area is the standard cells in the box from (40, 20) to
(100, 60) um.

Release 1.1 (layout ``37474722cbaf``, sign-off's powers of the release
run), drop in mV:

.. list-table::
   :header-rows: 1

   * - Layer group
     - VDD, ``u_buf1``
     - VSS, worst (``clk_macro6380``)
     - VDD, FIR area, worst cell
     - VDD, FIR area, median
   * - M9 and M8 mesh
     - 0.53
     - 0.01
     - 0.15
     - 0.13
   * - M7 junctions (V6, M7, V7)
     - 4.44
     - 0.08
     - 0.99
     - 0.89
   * - M6 straps (with V5)
     - 3.21
     - 0.27
     - 0.97
     - 1.15
   * - M5 straps
     - 1.94
     - 0.27
     - 1.61
     - 1.32
   * - M4 macro pins and V2 to V4 stacks
     - 0.86
     - 0.70
     - 0.61
     - 0.41
   * - M1 and M2 rails
     - 0.00
     - 7.89
     - 2.32
     - 0.36
   * - whole drop
     - 10.98 (1.57%)
     - 9.22 (1.32%)
     - 6.65
     - 4.26

Two faults stood out. At the buffer macros the M7 junctions and M6 took
7.7 mV: each VDD junction ran 3.2 um along M7, from its M6 strap up to an M8
strap 2.6 um away from the VSS one, and the four buffer macros, a third of
the block's current on a twentieth of its area, came up through the few
junctions above them. At VSS the rail beside the buffer macros rose
steadily from 1.3 mV at the west edge to 9.2 mV at the macro clock buffers:
the macros' halo had cut the M5 strap at 13.45 um, so those rows were fed
from the west edge's strap alone, 11 um away.

Changes
-------

Each change was judged on release 1.1's placement first, with the grid of
the trial built on the routed layout (``IR_GRID``) and release 1.1's powers,
then at the tree and global route stages of its own placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Grid
     - Drop, VDD / VSS
     - Global route
   * - release 1.1
     - M5 10.8 um, M6 pair 0.1 um apart, M7 pieces 3.2 um long, macros M5 only
     - 1.57% / 1.32% (sign-off)
     - 19 congested edges at first, 22 edges one track over at the end, all with free tracks
   * - grid 1
     - M6 under M8 of its net (short junctions), M5 and M7 at 5.4 um, M5 pair beside the buffer macros, M5 to M7 over every macro
     - 0.52% / 0.47% on release 1.1's placement
     - 75 congested edges at first, 33 over by 34 tracks at the end; M7 lost 13% of its capacity
   * - grid 2
     - as grid 1, with M7 at 10.8 um and M6 and M7 over the buffer macros only
     - 0.57% / 0.52% on release 1.1's placement, 0.71% / 0.69% on its own
     - 28 congested edges at first, 17 over by 17 tracks at the end
   * - grid 3 (released)
     - grid 2 with one M5 pair more at the west edge
     - 0.50% / 0.49% on grid 2's placement, 0.53% / 0.50% on its own (sign-off, release run)
     - 53 congested edges at first (36 on M6), 30 one track over at the end, all with free tracks; no router violation after detailed routing

Grid 1 met the aim with room to spare, so grid 2 gave back M7 in the core
and over the tap-store macros, which draw a seventeenth of the buffer
macros' density. On its own placement the worst point moved to a clk_cap
tree buffer at the west edge, 3.8 um west of the first M5 strap, where the
rail was fed from one side; grid 3 adds a pair there.

The tree on a new placement
---------------------------

The grid moved the placement, and with it the depth of some gated trees,
and the first full runs on grid 2 failed our own clock report. The macro
clock buffers hang a fixed number of tree levels above their nearest leaf.
On grid 1's placement the clk_quarter tree grew from two levels to three,
the tap-store clocks came 37 ps later at FF, and 432 memory inputs fell
below the hold margin before repair (80 in release 1.1). Three rules were
tried before the release 1.1 rule was kept:

- three levels instead of two: hung the tap-store clocks from a trunk, whose
  load made clk_quarter late, and the crossing balance delayed every clock
  by 40 ps;
- the tree net, and then the net and buffer size, that brings each macro
  closest to 30 ps ahead of its leaf, each choice timed: leads from 11 to
  80 ps, because a net's driver can stand far from the macro; the clk_cap
  skew reached 80.5 ps and the port registers 33.5 ps, and the size sweep
  left 4,165 hold buffers;
- two evenly spaced, larger repeaters on the shift clock's way to the
  capture mux: no faster than the two of release 1.1 (109 ps to the mux
  input either way), and no cell size of the two was faster.

With the release 1.1 rule the clock report then failed in two places. The
output port registers reached 30.9 ps after the clk_fast mean: their branch
was balanced by its mean with one delay cell too many, and their range spans
the north and east edges. The branch is now centred by the middle of its
range, and a last delay that would overshoot by more than it makes up is
taken out (-7.5 to +24.0 ps). In shift, scan_clk spread over 80.7 ps at SS:
the buffer macros' read clocks, one level ahead of their clk_half leaf, came
first, and the capture registers, behind the clock mux, last. The read
clocks now hang at their leaf's level, and their 32 read inputs take the
hold repair.

FIR setup
---------

The setup repair after release 1.1's tree started from -53.5 ps on 14
endpoints of the FIR adder tree. Both trees were rebuilt on release 1.1's
placement (DEF sha256 ``9829c653fdc4``) and the 14 endpoints timed at SS
just before the repair. Their clock arrivals were the same on both trees
within 0.4 ps (launch 264.0 against 263.6 ps, capture 220.6 against
220.4 ps, all under the FIR clock gate). The data paths differed at one net
each: the chains' new order by clock leaf hung an SI pin up to 70 um away on
the QN net of the launching operand flop (13.5 fF against 0.64 fF), which
slowed the flop from 83 to 176 ps. With the chains from placement the 1.1
tree timed all 14 as the 1.0 tree did. A buffer beside the driving flop of
each hop longer than 10 um now takes the wire off the functional net, and
the order stays: on that placement the repair starts from +31.5 ps, with an
SLVT share of 7.4% after it (14.9% without the buffers).

Release run
-----------

The release run is ``make signoff`` and ``signoff run --release`` from a
clean checkout at ``5ab30b0`` (record ``runs/release_1_2.rst``, layout DEF
sha256 ``fb936755aa1a``). Sign-off's static drop is 3.70 mV (0.53%) on VDD
and 3.49 mV (0.50%) on VSS, and ``make ir-split`` reproduces its worst drop
exactly (every instance within 0.15 mV). The worst point is now a rail in
the FIR lanes, and the buffer macro ``u_buf1`` drops 2.26 mV against
10.98 mV, in mV:

.. list-table::
   :header-rows: 1

   * - Layer group
     - VDD, worst (FIR lanes)
     - VDD, ``u_buf1``
     - VSS, worst (FIR lanes)
     - VDD, FIR area, median
   * - M9 and M8 mesh
     - 0.13
     - 0.20
     - 0.02
     - 0.12
   * - M7 junctions (V6, M7, V7)
     - 0.19
     - 0.54
     - 0.18
     - 0.16
   * - M6 straps (with V5)
     - 0.93
     - 0.24
     - 0.84
     - 0.82
   * - M5 straps
     - 1.20
     - 0.42
     - 1.14
     - 0.75
   * - M4 macro pins and V2 to V4 stacks
     - 0.48
     - 0.86
     - 0.47
     - 0.21
   * - M1 and M2 rails
     - 0.78
     - 0.00
     - 0.84
     - 0.09
   * - whole drop
     - 3.70 (0.53%)
     - 2.26 (0.32%)
     - 3.49 (0.50%)
     - 2.16 (0.31%)

M5 and M6 now carry most of what is left in the FIR lanes, which draw
about twice the block's average density there; the estimates of the plan
(Power grid) gave 0.40 and 0.28 mV at the average density.

``make ir-map`` draws the worse rail of a sign-off run. The committed map is
from the release 1.3 run, on the grid released in 1.2, and its worst point is
3.86 mV on VDD.

.. figure:: ../doc/ir_drop.png
   :width: 480
   :alt: Static drop on VDD

   Static drop on VDD at TT, 0 to 7 mV, release 1.3 run (``make ir-map``,
   layout DEF sha256 ``e5a0219041c4``).

.. list-table:: Before and after, sign-off figures of the release runs
   :header-rows: 1

   * - Figure
     - Release 1.1 (``818aa23``)
     - Release 1.2 (``5ab30b0``)
   * - Static drop, VDD / VSS
     - 1.57% / 1.32% (11.0 / 9.2 mV)
     - 0.53% / 0.50% (3.70 / 3.49 mV)
   * - Setup at SS, function / shift
     - +73.4 ps / +6.16 ns
     - +77.8 ps / +6.16 ns
   * - Hold at FF, function / shift
     - +15.3 / +15.3 ps
     - +14.2 / +14.2 ps
   * - Hold buffers (flow, ECO function, ECO shift)
     - 2,856 (1,307, 564, 985)
     - 3,469 (1,901, 598, 970)
   * - Placed cells
     - 53,479
     - 54,140, 539 of them scan hop buffers
   * - Cell area
     - 7,305.6 um2
     - 7,338.7 um2
   * - SLVT share
     - 14.4%
     - 7.2%
   * - Power at TT on the workload (macros an estimate)
     - 42.38 mW
     - 42.21 mW
   * - Signal wire length
     - 437,321 um
     - 442,294 um
   * - Worst skew within a domain, SS / FF
     - 53.4 / 34.3 ps (clk_cap)
     - 54.9 / 33.3 ps (clk_cap)
   * - Skew within scan_clk in shift, SS / FF, macro pins counted
     - 84.1 / 53.6 ps (measured since)
     - 65.5 / 34.0 ps

The grid cost little. The signal wire grew by 1.1%, M7 kept all but 0.3%
of release 1.1's capacity in global route, and M6, whose straps moved under
M8, carried 36 of the 53 congested edges (14 of 19 in release 1.1). The hold buffers grew by 613:
the placement and the trees are new, the FIR operand registers' D pins took
689 (586 in release 1.1, all clk_half to clk_fast crossings), the memory
inputs 673 against 591, and the 32 read inputs of the buffer macros, now
clocked at their leaf's level, part of the 49 at those macros. The scan hop
buffers brought the SLVT share back to 7.2% and setup at SS up by 4.4 ps.

What failed or went unchecked
-----------------------------

- The first ``make signoff`` of the release checkout failed in sign-off
  itself (FileNotFoundError in 20 checks): a sign-off run of an earlier,
  stopped build of the same checkout was still writing into the same output
  folder. It was run again on the same database into an emptied folder
  (record ``runs/release_1_2.rst``).
- The trials' drop figures on release 1.1's placement use that release's
  instance powers, so cells that the trial's flow would add or remove are
  not in them. Only the release run's figures are sign-off's.
- The figures rest on the memories' typical-only views and on sign-off's
  added 1.5 and 0.8 mW per macro, 25.6 mW in all, where the requirements
  give 8.4 mW for IR analysis. The drop is therefore overstated, not
  understated. No drop at SS was computed: the plan's margin for it is an
  estimate from the supply and leakage ratios.
- The placement of the grid's trials was not held fixed: each grid moved the
  placement, and with it the trees, so the hold and tree figures of a trial
  are those of its own placement.
