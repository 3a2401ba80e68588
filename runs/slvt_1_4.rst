SLVT share between releases 1.2 and 1.3
=======================================

The SLVT share of the final netlist rose from 7.2% in release 1.2 to 11.8% in
release 1.3, under the 25% limit of requirements item 7. The trace below reads
both releases' build folders, stage by stage, and replays the global-route
stage's repair on each release's tree-stage database.

What was run
------------

- ``scripts/vt_stages.py`` on the stage DEFs of the release 1.2 build
  (DEF sha256 ``fb936755aa1a``) and of the release 1.3 build
  (``e5a0219041c4``).
- The cells of the two global-route DEFs matched by instance name, each
  SLVT cell that differs given the unit of the registers or ports that its
  fan-out reaches (none of them has a hierarchical name), and the stage
  logs of both builds compared.
- The global-route stage's steps (global route, ``repair_design``,
  incremental route, global-route parasitics, then its repair) replayed in
  the router on both tree-stage databases, read only, with the stage's
  own libraries and SDC. The replay gave the stage's SLVT counts exactly
  (3,894 and 6,376).
- The same replay on release 1.2's tree-stage database with the port
  cells drawn in after the tree stage's repair, and then the flow with that
  order from the placement up (below).

Where the releases part
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2, LVT / RVT / SLVT
     - Share
     - Release 1.3, LVT / RVT / SLVT
     - Share
   * - place
     - 11,991 / 33,737 / 4,597
     - 9.13%
     - the same (same netlist and DEF)
     - 9.13%
   * - cts
     - 11,372 / 36,312 / 4,190
     - 8.08%
     - 10,760 / 36,621 / 4,100
     - 7.96%
   * - grt
     - 10,178 / 38,500 / 3,894
     - 7.41%
     - 9,462 / 36,405 / 6,376
     - 12.20%
   * - route
     - as grt
     - 7.41%
     - as grt
     - 12.20%
   * - eco, final
     - 10,178 / 40,068 / 3,894
     - 7.19%
     - 9,462 / 37,971 / 6,376
     - 11.85%

The two releases part at the global-route stage's repair. After it the ECOs
add only RVT hold buffers, so the share falls a little.

Which cells, in which units
---------------------------

48,955 instance names stand in both global-route netlists. Of them, 3,081
are SLVT in release 1.3 and not in 1.2, and 564 the other way round (net
+2,517). Cells found in one netlist only add a net -35, so the rise is
resizing of existing cells, not new buffers. 2,938 of the 3,081 are cells of
the placed netlist (2,232 logic, 706 buffers and inverters). 2,368 became
SLVT in release 1.3's global-route repair. The other 713 were SLVT after its
tree stage already.

.. list-table::
   :header-rows: 1

   * - Unit reached by the cell's fan-out
     - SLVT in 1.3 only
     - SLVT in 1.2 only
     - Net
   * - u_fir
     - 2,184
     - 95
     - +2,089
   * - u_update
     - 684
     - 418
     - +266
   * - u_error
     - 112
     - 38
     - +74
   * - several units
     - 51
     - 9
     - +42
   * - u_tap_out
     - 37
     - 0
     - +37
   * - others (capture, output ports, parser, clocks, replay)
     - 13
     - 4
     - +9

In u_fir, 2,151 of the cells lie in the fan-in cones of the 562 registers of
the adder trees' last level (``gen_level[4].heap``), and 696 in the cones of
the five endpoints that failed before the repair.

Cause
-----

The repairs of the two releases, from the stage logs:

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.2
     - Release 1.3
   * - Tree stage, before repair
     - no port-cell step
     - ``FLW-0971 Port cells over 10 um from their pin: 270 moved (farthest 169.5 um)``
   * - Tree stage, setup repair
     - ``RSZ-0098 No setup violations found``
     - worst ``tap_data[60]``, ``RSZ-0059 Removed 1174 buffers``, ``RSZ-0040 Inserted 861 buffers``
   * - Global-route stage, before repair
     - 1 endpoint under the 10 ps margin (``u_update``, 9.75 ps)
     - 5 endpoints, WNS -18.0 ps, TNS -48.4 ps, all ``u_fir.u_tree_*.gen_level[4].heap``
   * - Global-route stage, repair
     - ``Resized 2569 instances: 539 up, 45 down, 1985 VT``
     - ``Resized 4334 instances: 1211 up, 14 down, 3109 VT``

The port-cell step of release 1.3 drew every cell on a data port's net to
its pin before the tree stage's repair. An output buffer drawn to its pin
left the long wire behind it, on the internal driver's side, so the setup
pass of that repair found ``tap_data[60]`` failing and rebuilt the buffering
of the whole block (1,174 buffers removed, 861 inserted). The rebuilt
buffering left some adder-tree launch flops driving long QN nets: the worst
path's launch net grew from 2.9 um to 38.3 um, its buffer beside the flop
gone. Under global-route parasitics five adder-tree endpoints then missed
the margin, and the global-route repair, which sizes all cells together for
slack and area, swapped 3,109 thresholds and left 2,276 more SLVT cells,
2,089 of them in u_fir. That ``tap_data[60]`` failed because of the wire
behind its moved buffer is inferred from the log and the move: no database
from just before that repair was kept.

Fix
---

The tree stage now draws the port cells in after its repair, twice, since
the first legalization left two input cells 10.0 and 10.2 um from their
pins. Every port cell still stands within 10 um of its pin, and the tree
stage's setup pass finds nothing to repair, as in release 1.2
(``RSZ-0098 No setup violations found``). The global-route stage then found
3 endpoints under its margin, against 5, and its repair left the SLVT count
where it was.

Release 1.3 against release 1.4 (the release runs, DEF sha256
``e5a0219041c4`` and ``cddc6272dc8c``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - SLVT cells, share of the final netlist
     - 6,376, 11.8%
     - 3,894, 7.2%
   * - SLVT after the tree stage, after global route
     - 4,100, 6,376
     - 4,190, 3,894
   * - Tree stage's setup pass
     - 1,174 buffers removed, 861 inserted
     - no setup violation
   * - Endpoints under the margin before the global-route repair
     - 5 (WNS -18.0 ps)
     - 3
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +91.9 ps, +14.9 ps
     - +70.1 ps, +13.8 ps
   * - Power at TT on the workload (sign-off)
     - 42.69 mW
     - 42.15 mW
   * - Placed cells, hold buffers
     - 53,809, 3,480
     - 54,089, 3,485
   * - Farthest port cell from its pin
     - 9.8 um
     - 9.8 um
   * - Views against flat timing, worst optimism
     - 1.4 ps
     - 2.1 ps (west inputs, hold, shift, SS)

The setup slack falls by 21.8 ps, to within 8 ps of release 1.2's +77.8 ps:
the extra SLVT cells of release 1.3 bought slack that no path needed. Every
target stays met (release 1.4 record).
