Timing views against flat timing (release 1.3)
==============================================

The work of release 1.3 on the hand-off views: why they read hold at two scan
inputs better than flat timing, what was changed where that arose, the
comparison of every port in both modes, the choice of the rule for on-chip
variation, and the trial of eight instances with the top's wires, timed flat
and through the views. Release 1.2's figures below are from a sign-off run of
this session on the release 1.2 layout (DEF sha256 ``fb936755aa1a``, SIGNOFF
PASS, 29 checks), with that run's parasitics; release 1.3's are from the
release run (run records, release 1.3).

What was run
------------

- ``scripts/views_timing.tcl`` flat (OpenROAD) and through the view (OpenSTA)
  on release 1.2's layout and sign-off parasitics, in shift mode at SS, with
  the worst setup and hold path of ``scan_in[6]``, ``scan_in[12]`` and
  ``cap_data[10]`` written in full (``REPORT``), and then for every port in
  both modes at both corners.
- The same on the first new layout, with its sign-off parasitics, and on
  the second with the flow's own extraction, to judge each change before
  sign-off.
- The flat session of shift mode with the kit's clock gate cells as they
  are, every port timed and each port's search timed, with a time-out of
  900 s.
- The trial of eight instances with the top's wires on the views and
  parasitics of release 1.2's layout, of the first new layout and of the
  release layout; with one and two instances first, for memory.
- The timing of a view written with an ``ocv_derate`` group, against the
  same view without it.

The scan inputs' hold: the cause
--------------------------------

Shift mode at SS, hold from ``scan_in[6]``, release 1.2's layout and sign-off
parasitics. The input's first cell, ``input800`` (BUFx2), stood 72.2 um from
the pin, so the port's net was 12.0 fF of wire. Flat timing and the view
differ in three terms, each read off the two paths:

.. list-table::
   :header-rows: 1

   * - Term
     - Flat (ps)
     - View (ps)
     - View minus flat, on the hold slack (ps)
   * - Port driver (BUFx2) into the port's net: flat into the wire, the
       view into the pin's lumped 11.98 fF
     - 35.77, slew 73.3 at the pin and 76.5 at ``input800/A``
     - 32.79, slew 65.5 at the pin
     - -3.0
   * - Clock port driver (BUFx4) into clk_fast's net, 10.2 fF
     - 21.01
     - 19.71
     - +1.3
   * - Hold requirement at the pin: capture clock latency plus the flop's
       hold time less the data delay from the pin
     - 258.57 + 10.98 - 177.42 = 92.13
     - 86.14 (the view's check at those slews)
     - +6.0
   * - Slack
     - 127.63
     - 131.93
     - +4.3

The clock uncertainty (8 ps), the input budget (212.99 ps, the reference
register's early arrival) and the pessimism removal (0.00 ps on both paths:
the budget's reference path is not credited against the capture path) are
the same on both. The view stands for the 72 um wire by one capacitance at
the pin: the top's driver is timed into it, and the view's own hold check
was made with an ideal ramp at the pin, which reaches the first cell sooner
and sharper than the wire driven through a real driver does. The clock pin
has the same term, smaller, because its first cells stand 12.8 um from the
pin.

The term follows the wire's length at every scan input (shift, SS, release
1.2's layout and parasitics):

.. list-table::
   :header-rows: 1

   * - Port
     - First cell from the pin (um)
     - Pin capacitance in the view (fF)
     - View minus flat, hold (ps)
   * - scan_in[6]
     - 72.2
     - 12.13
     - +4.3
   * - scan_in[12]
     - 52.2
     - 10.42
     - +4.2
   * - scan_in[0]
     - 35.8
     - 5.14
     - +2.9
   * - scan_in[2]
     - 32.2
     - 4.68
     - +2.2
   * - scan_in[7]
     - 20.5
     - 2.09
     - +1.2
   * - scan_in[5], [10], [11]
     - 4.1 to 4.9
     - 0.79 to 0.87
     - +0.8 to +1.0

It reaches any port whose cells stand far from its pin. Compared at every
port, release 1.2's views fail the check at 11 ports: ``scan_in[6]`` and
``scan_in[12]`` by up to 4.3 ps at SS and 3.5 ps at FF in both modes (the
functional comparison had left the scan inputs out), and ``cap_data[135]``,
``cap_data[145]`` and ``cap_data[3]`` (first cells 25 to 29 um away) by up to
3.2 ps in shift at SS. The west inputs with their first cell within 10 um
read 2.0 ps on average there, those beyond 20 um 2.7 ps.

Where it arose: the placer had pulled 82 input buffers (and the hold
buffers that repair put first on some inputs) towards their loads, up to
72 um from the pins. The tree stage now draws every cell on a data port's
net to the nearest point of the core to its pin before and after repair, the
detailed placement legalizes it there, and the ECO does the same for a
buffer it puts on such a net (``flow/port_cells.tcl``). ``make port-cells``
checks the final layout, and fails on the placement, where 270 cells stand
beyond 10 um (up to 169.7 um; 82 of them on inputs, up to 72.4 um). The clock inputs keep the cells that the tree
builder placed.

Outputs, seen from the top's wires
----------------------------------

The first new layout (DEF sha256 ``69de4bc10f77``) moved only the inputs'
cells. On its own sign-off parasitics (SIGNOFF PASS, 28 checks) its views
followed flat timing within 2.2 ps at every port of the block, but the trial
of eight instances with the top's wires failed 385 ports: the east outputs
read hold up to 4.1 ps better through the views than flat at SS (and setup
2.7 ps better at FF, within the tolerance). Their output buffers stood 127 to 170 um
from the pins, and a view drives the top's wire from the pin, as if the
block's driver stood there. The output buffers are now drawn to their pins
in the same way (270 cells moved in the tree stage, 188 of them on outputs),
and on the flow's extraction the trial then passed with 1.9 ps at most (east
outputs, hold at SS).

The flat search that did not end
--------------------------------

With the kit's clock gate cells as they are, the flat session of shift mode
timed 342 ports in milliseconds each and then did not end the search from
``scan_mode`` within 900 s. ``scan_mode`` is held at 1 by case analysis and
has no timed path; its fan-out reaches the clock gates' test enables, whose
cells carry a clock arc with the condition ``(ENA) + (!ENA * SE)``. With that
condition taken out, as the flat session has read the sequential cells since
release 1.2, the same search ends in 93 ms and finds no path, and the whole
session, every port included, takes about 1.5 minutes. Shift mode is now
compared at every port.

On-chip variation: one rule
---------------------------

The router's view writer gives the views' checks the block's 5% variation and
leaves the delay arcs nominal. A Liberty arc holds one table for early and
late, so a view cannot carry both derates in its clock-to-output arcs. A view
with a cell ``ocv_derate_group`` of 0.95 early and 1.05 late gave the same
arrival at ``tap_valid`` as without it (403.02 ps min, 431.01 ps max): the
timer reads the group and does not apply it. The views therefore keep
nominal delay arcs, and the integration notes give the top one rule: derate
every cell and net delay, the instances included, by the block's 0.95 early
and 1.05 late, and no check arc. Both the views check (the instance's cells)
and the trial (the whole top, its wires included) apply that rule.

The views check on release 1.3
------------------------------

``make check-views`` on the release database (DEF sha256 ``e5a0219041c4``)
and its sign-off parasitics passed in all four runs, at every port: 543 ports
a run, of which 515 are timed (the 28 bits of ``mac_data`` that no cell reads
have no path on either side). Worst view minus flat slack, setup / hold in
ps, release 1.2 (same check, its own layout and parasitics) against release
1.3:

.. list-table::
   :header-rows: 1

   * - Group
     - Function, SS
     - Function, FF
     - Shift, SS
     - Shift, FF
   * - north inputs
     - 1.0 / 0.9 → 1.0 / 1.0
     - 0.7 / 0.1 → 0.7 / 0.1
     - 1.0 / 0.9 → 1.0 / 1.0
     - 0.7 / 0.1 → 0.7 / 0.1
   * - north output
     - 0.3 / 0.7 → 0.3 / 0.8
     - -0.3 / 0.6 → -0.3 / 0.6
     - 0.3 / 0.7 → 0.3 / 0.8
     - -0.3 / 0.6 → -0.3 / 0.6
   * - east outputs
     - 1.1 / 1.1 → 0.6 / 1.2
     - 0.2 / 0.8 → -0.2 / 0.8
     - 1.1 / 1.1 → 0.6 / 1.2
     - 0.2 / 0.8 → -0.1 / 0.8
   * - west inputs
     - 0.7 / 2.5 → 0.4 / 0.8
     - 0.1 / 1.7 → 0.1 / 0.4
     - 1.4 / 3.2 → 1.2 / 1.4
     - 0.7 / 1.8 → 0.7 / 0.5
   * - resets
     - 0.9 / 1.2 → 1.0 / 0.8
     - 0.5 / 0.5 → 0.6 / 0.3
     - 0.9 / 1.9 → 1.0 / 1.1
     - 0.6 / 0.6 → 0.5 / 0.3
   * - scan inputs
     - 1.1 / 4.3 → 1.1 / 0.9
     - 0.7 / 3.5 → 0.8 / 0.3
     - 1.1 / 4.3 → 1.1 / 1.1
     - 0.7 / 3.5 → 0.8 / 0.3
   * - scan outputs
     - 1.3 / 1.0 → 0.6 / 1.0
     - 0.5 / 0.7 → 0.0 / 0.7
     - 1.8 / 1.0 → 0.6 / 1.0
     - 0.4 / 0.7 → -0.1 / 0.7

The largest figure left is the west inputs' hold in shift at SS, 1.4 ps.
Through ``scan_in[6]``, now with its first cell 2.1 um from the pin, the view
reads hold 0.8 ps better than flat timing at SS in shift mode; about 1.3 ps
of what remains at any input is the clock pin's term above, whose first
cells the tree builder placed 12.8 um from the pin. The bad view, written
without the block's variation, reads 26.2 ps optimistic in setup and 22.8 ps
in hold at the north inputs, and the check fails on it.

The trial of eight instances
----------------------------

``make top-trial`` on the release database: eight instances in one row
(R0, MY, MX, R180, R0, MY, MX, R180) in a die of 1660.0 x 182.3 um, 4,344
top ports, global route on M2 to M7 without overflow, 4,120 instance pins
joined to their top wires in each corner's SPEF (the 28 unread
``mac_data`` bits have no wire in the block). Every port of every instance
through the views is within 1.8 ps of its flat slack or pessimistic, in
32,704 slacks of the four runs; the largest figures are the east outputs'
hold at SS (1.5 to 1.8 ps, each instance) and the same ports at FF (0.9 to
1.1 ps). No slack is negative. The check fails, as it must, when the top is
timed at SS through the FF view (4,104 ports).

.. list-table::
   :header-rows: 1

   * - Session
     - Cells
     - Read (s)
     - Timed (s)
     - Port slacks (s)
     - Peak memory
   * - flat, one instance
     - about 54,000
     - 1.0 to 1.2
     - 0.3 to 0.4
     - under 0.1
     - 408 to 424 MB
   * - flat, two instances
     - about 108,000
     - 1.1 to 1.4
     - 0.4 to 0.5
     - 0.1
     - 570 to 620 MB
   * - flat, eight instances
     - about 430,000
     - 4.5 to 5.7
     - 2.2 to 2.8
     - 0.2 to 0.5
     - 1,455 to 1,512 MB
   * - through the views, eight instances
     - 8 views
     - 0.1
     - 0.1 to 0.2
     - 0.2 to 0.3
     - 75 to 84 MB

The figures are each session's own account (wall time in the router on four
threads, peak resident memory from the kernel), in the four mode and corner
runs; they come from the first run of the target on the release layout's
copy built for the views work (DEF sha256 ``e5a0219041c4``, the same layout),
and the release run's own figures are in its record.

What failed
-----------

- Two rows of four instances, as in release 1.2's trial, with a top port for
  every pin: the global route overflowed. Each row's edges that faced the
  channel between the rows had no way out but across the other row, where
  the abstract leaves only M9 open and the keep-out cuts it; with 40 um and
  then 80 um between the rows, and with each row's ports held to its own die
  edge, the routes still crossed the instances. One row of eight, each edge
  facing the die's edge or a channel that runs to it, routed without
  overflow.
- The router's timer for the views check's sessions: it timed an output
  budget from a reference register's arrival 41.6 ps away from the arrival
  it reports for that register (``tools/logs/router_views_flat.txt``), so
  the check keeps OpenROAD and OpenSTA.
- OpenROAD for the trial's flat session: it needs ``link_design -hier`` for
  ``read_spef -path``, warns that this is in development, and lost the
  parasitics of the crossing nets: ``tap_valid``'s output buffer drove
  5.0 fF there, the set load alone, against 29.8 fF in the router, and one
  instance's ports read up to 91 ps apart. At that port the router's flat
  and view sessions agreed within 0.2 ps. The trial runs in the router.
- The crossing nets first had internal nodes named by instance; the
  timer read them in the router without a word, while OpenROAD refused them
  as neither a pin nor a net and a number. They are numbered now.
