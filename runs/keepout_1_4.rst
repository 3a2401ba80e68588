PLL keep-out left to the top (release 1.4)
==========================================

Requirements item 6 puts the sampling-clock PLL in a square keep-out at the
block's southeast corner, and item 3 takes ``clk_fast`` from the PLL pin, so
the top places a PLL in that corner of every instance. Release 1.3's abstract
obstructed the keep-out on every layer, and its GDS drew the die's outline
and the keep-out's placement blockage over it, so a top could not place the
PLL there. Release 1.4 leaves the corner empty in both views and shows, in the
trial of eight instances, that the router and timer take a PLL there.

What was run
------------

The work was judged on the release 1.3 layout (DEF sha256 ``e5a0219041c4``)
and its sign-off parasitics and timing views, before the release run:

- ``flow/gds_outline.py`` on the release 1.3 GDS, then
  ``scripts/check_gds_keepout.py`` on the GDS before and after it, and the
  sign-off command's ``drc`` and ``lvs`` checks (``--only drc,lvs``) on the
  GDS after it.
- The abstract step of ``flow/handoff.tcl`` and ``scripts/check_handoff.py``
  on the new abstract and on the bad views.
- ``make top-trial`` with the PLL placeholder on the new abstract, the
  trial's placement without ``-allow_overlap``, and the three bad cases of
  ``make top-trial-place-bad``.

The keep-out given to the top
-----------------------------

The block's placement blockage is 37.044 um wide and 37.260 um high: a fifth
of 185.004 um, snapped outward to whole sites, and rounded up to whole rows.
The rows above it put their rails on its north edge, so the rails and the
cell edges of the next row reach 22 nm into it (GCut from 37.238 um, M5
strap ends from 37.244 um). The top is given the square on the blockage's
width, (147.960, 0) to (185.004, 37.044) um, whose north edge stands 0.19 um
below them.

GDS
---

Read layer by layer over the whole hierarchy, release 1.3's GDS had two
shapes in the square: the die's outline on 235/0 (the stream writer's cell
outline) and the placement blockage on 31/0 (the stream writer's blockage
layer), each covering it whole. No metal, via or cell layer reached into it.

::

    FAIL  layer 235/0: 1 shapes, 1372.2579 um2 in the keep-out, within (147.960 0.000) (185.004 37.044)
    FAIL  layer 31/0: 1 shapes, 1372.2579 um2 in the keep-out, within (147.960 0.000) (185.004 37.044)
    GDS KEEP-OUT FAIL: 2 of 43 layers have shapes in the keep-out (147.960 0.000) (185.004 37.044) um

The final stage now rewrites the stream's outline as the die less the square
(one polygon on 235/0) and drops the blockage marker. The result:

::

    GDS KEEP-OUT PASS: none of 42 layers has a shape in the keep-out (147.960 0.000) (185.004 37.044) um, nearest shape 0.000 um away on 19/0

The nearest shapes are the M1 rails of the rows to the west, which end on
the square's west edge. The sign-off command's DRC and LVS passed on that
GDS (``drc`` 3 of 3 items, ``lvs`` 7 of 7). ``make gds-keepout`` runs in the
layout checks and fails, as it must, on a copy with one M5 box put into the
square; ``make handoff`` runs the same check on the hand-off GDS.

Abstract
--------

The abstract now obstructs M1 to M8 by two rectangles, the die west of the
square and the die north of it, and has nothing on any layer in the square.
The hand-off check fails on an obstruction or a pin shape there on any
layer, on any part of the die outside the square that M1 to M8 leave open,
and on a square smaller than a fifth of the width. Its bad views, which
obstruct the keep-out as release 1.3 did, fail with
``FAIL  lef keep-out (147.960 0.000) (185.004 37.044) is obstructed on M1``
and on every layer after it.

LEF gives a macro a non-rectangular outline only by an OVERLAP layer, and
the kit's technology LEF has none (it is commented out there). A project
file cannot add a layer to the kit's technology, and a top would have to
carry the same change. The abstract therefore keeps SIZE as the rectangle
and states the outline by leaving the corner empty. The integration notes
tell the top how to place the PLL (Placement and orientation).

What the tools accepted and what failed
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``place_macro`` of a PLL in the keep-out, default
     - refused: ``[ERROR MPL-0041] Couldn't place u_pll0. Found overlap with other macros: u_port0.``
   * - ``place_macro ... -allow_overlap``, then FIRM
     - placed, all eight in their blocks' orientations
   * - Overlap of each PLL with every obstruction and pin shape of every block (own check)
     - none with the new abstract; 80 (10 layers in each of 8 keep-outs) with release 1.3's
   * - Global route of the top's wires, the PLLs' clock outputs among them
     - no overflow; each PLL reached its instance's ``clk_fast`` through the square
   * - ``global_route`` with every layer's capacity cut to a twentieth
     - returned without an error (GRT-9010 and a congestion report), so the trial fails on the report itself
   * - Timing through the views and flat, with ``clk_fast`` created on the PLLs' outputs
     - read and timed in both modes at SS and FF

Trial with the PLL placeholders
-------------------------------

The placeholder (``tests/cases/pll_placeholder``) is a 35.044 um square, the
keep-out less 2 um, obstructed on M1 to M9, with one clock output on M4 on
its west edge, 1 um from its south edge, and a Liberty cell with that pin
and no arcs. It carries no figure of a real PLL. The trial places one in
each instance's keep-out, flush with the block's outline and 2 um from the
block's shapes, in the block's orientation, and wires its output to that
instance's ``clk_fast``. ``clk_fast`` (in shift mode ``scan_clk``, which the
top brings through the PLL's bypass) is created on the eight PLL outputs.

On the release 1.3 views, with the wires from the global route:

- each PLL's wire to ``clk_fast`` is 8.55 to 9.69 um (the router's global
  route length, which counts one gcell per wire);
- all 32,704 port slacks in both modes at SS and FF are within 1.5 ps of
  flat timing or pessimistic (east outputs' hold, functional and shift
  mode at SS), and none is negative: the worst are 65.9 ps in setup (the
  resets, functional, SS) and 46.6 ps in hold (the west inputs, functional,
  FF);
- against release 1.3's trial, whose clocks came from the die's edge behind
  the block's driver, the clock now reaches ``clk_fast`` earlier, which
  costs the inputs' setup (the resets 94.1 to 65.9 ps) and gives hold
  (31.6 to 46.6 ps).

The bad cases of ``make top-trial-place-bad`` fail, as they must: release
1.3's abstract (80 overlaps, FLW-0974), a netlist that drives each
``clk_fast`` from the next instance's PLL (8 instances, FLW-0975), and the
route with a twentieth of the tracks (12,399 violations, FLW-0976).
``make top-trial-bad`` still fails the FF view timed at SS.

Not checked
-----------

- No top tool other than OpenROAD's and the router's commands was tried
  with the abstract. A placer that reads only bounding boxes needs the
  instruction in the integration notes.
- The trial's PLL wires are global routes with estimated parasitics, and
  the placeholder's output is an ideal source with no drive of its own.
- The top's grid over and around the PLL is not built in the trial.
