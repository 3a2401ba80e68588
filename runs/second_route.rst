Second route: power mesh, macro straps and scan shift hold
==========================================================

The design at the commit that gave each macro its own M5 straps (TAPS = 7,
with the committed error, tap-update and parser units) was rebuilt from a
clean checkout by ``make signoff``: synthesis to GDS in 4 minutes on four
threads, then the sign-off command at four cores and our own checks.

Changes since the first route
-----------------------------

- The ECO makes a second pass with the scan shift constraints. In shift mode
  the clk_cap registers take the root clock through the mux, which the flow
  constraints never time; the first sign-off had six hold misses there. The
  pass found 277 endpoints short of the 50 ps memory margin or of zero, and
  inserted 501 hold buffers.
- The M8 and M9 mesh and its M7 junctions to M6 stand every 10.8 um instead
  of 21.6 um, and the mesh straps 1.0 um apart, as the LEF asks.
- Each macro has M5 straps of its own every 2.16 um, joined to its M4 pins
  and to the core's M6.

Static drop
-----------

The mesh alone took the drop from 6.34% to 2.70%, and a full sign-off on that
layout failed on it alone:

::

   FAIL  ir           0 of 2 items passed, 1447 s
           fail drop/VDD: 2.7043 % (at most 2), 18.9 mV at u_buf3.u_macro (26.781, 64.464)

The buffer macros, 8.4 um wide, fall between the core's M5 straps, and each
had hung on a single strap that the grid generator added for it. With their
own straps the drop read 1.57% (11.0 mV). The same straps tried on the sparse
mesh had left 6.38%, since the M7 junctions dominated there.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis, floorplan and placement
     - 0:45
   * - Clock tree and repair
     - 1:03
   * - Global route and repair
     - 0:16
   * - Detailed route and fillers
     - 0:26
   * - ECO, both passes
     - 0:36 (router time)
   * - Final report and GDS merge
     - 0:18
   * - Sign-off command
     - 45:30 (with our own checks)

Results
-------

``SIGNOFF PASS``: 28 checks passed, none failed. The clock figures below are
the sign-off's (mean arrival at SS) and our clock report's, with extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Second route
   * - Setup WNS, SS (ps)
     - +93.6
     - +85.4
   * - Hold WNS, FF, function (ps)
     - +5.8
     - +11.3
   * - Hold WNS, FF, scan shift (ps)
     - -6.2 (6 endpoints)
     - +9.6
   * - Static drop, VDD
     - 6.34% (44.4 mV)
     - 1.57% (11.0 mV)
   * - Mean clock arrival at SS, clk_fast / half / quarter / cap (ps)
     - 238.7 / 229.8 / 236.3 / 152.4
     - 263.9 / 240.9 / 238.1 / 163.6
   * - Largest arrival at SS, clk_fast / half / quarter / cap (ps)
     - 263.2 / 263.2 / 253.7 / 158.8
     - 286.6 / 250.5 / 252.9 / 168.7
   * - Skew within each clock at SS (ps)
     - 35.6 / 39.5 / 21.0 / 21.1
     - 31.9 / 20.1 / 18.7 / 13.1
   * - Skew within each clock at FF (ps)
     - 20.7 / 26.0 / 18.8 / 14.8
     - 16.8 / 16.5 / 13.2 / 9.9
   * - Port registers from the clk_fast mean, SS / FF (ps)
     - -9.7 to +24.5 / -8.1 to +12.6
     - -6.5 to +22.6 / -5.8 to +10.4
   * - Largest clock slew at a register, TT (ps)
     - 24.8
     - 28.0
   * - SLVT share of the final netlist
     - not measured
     - 7.3% (4,318 of 59,029)
   * - Router violations, DRC beyond the stock classes
     - 0, 0
     - 0, 0
   * - Placed cells, cell area, utilisation
     - 56,506, 7,544 um2, 53.5%
     - 59,029, 7,817 um2, 54.8%
   * - Power at TT
     - 42.6 mW
     - 42.6 mW

The recorded figures are in ``runs/signoff.csv``. Our crossing report, on
the same database and the final report's SPEF, timed 11,588 crossing checks
at FF and passed; at SS it failed (see below).

Routing
-------

Global routing left 15 gcell edges at the adjusted capacity, all with free
tracks, most in the pin channel between ``u_store.u_ram0`` and
``u_store.u_ram1``; the picture before detailed routing showed nothing else
crowded. Detailed routing closed with no violation, and so did the ECO's
routing.

Still open
----------

- The crossing report reads -95.6 ps (clk_half to clk_fast) and -96.0 ps
  (clk_quarter to clk_half) at SS, all five cases at the enable of a clock
  gate: ``u_fir.u_gate``, ``u_error.u_gate`` and three lane gates. A gate
  takes its clock ahead of its own registers by the depth of the tree below
  it, about 100 ps, so its enable meets the launch register's clock that much
  later. The paths themselves have 99 ps of setup slack or more. Between
  registers the worst skew is 60.5 ps at SS; one line reads -76.6 ps only
  because the report takes the write clock of a two-clock buffer macro for its
  read clock. Gates copied down to the leaves, or a report that leaves gate
  enables out, would settle it. The row stood in ``signoff/pending`` after
  this run. It was dropped once the crossing report held the register skew
  to the limit and listed gate enables apart as clock-gating checks; the
  README lists the gate enables as an open item.
- The shift-mode ECO added 501 hold buffers. Most of that hold comes from
  the 50 ps margin into the memories, which the flow keeps in every mode.
