Dogfish-BEQ integration notes
=============================

Dogfish-BEQ is one flat hard block, ``dogfish_beq``, placed eight times in the OLT DSP, once per PON port. Every instance uses the same views. The instances share nothing but the chip reset and the supply, and each takes ``clk_fast`` from the PLL that the top places in the instance's own keep-out, so each can be placed and timed on its own.

Figures in these notes come from the release 1.6 run unless a figure names another run. That run is ``make signoff`` at commit ``18d9321``, whose layout DEF has sha256 ``9888731e268a``, with ``make docs`` at commit ``e3aabee`` on the same database for the hand-off views, the views check, the top trial and the crossing reports. A few figures come from earlier layouts and say so. These are release 1.4 (commit ``56f92df``, DEF sha256 ``cddc6272dc8c``), release 1.3 (DEF sha256 ``e5a0219041c4``), release 1.2 (DEF sha256 ``fb936755aa1a``), the release 1.1 closure run (DEF sha256 ``37474722cbaf``) and the final route (DEF sha256 ``d62f4460f0ca``).

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final database and the sign-off run of that database, whose DEF it must match. It also writes the crossing reports of requirements item 9 (see "Crossings" below). ``make docs`` runs it and then the views check and the top trial described below.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - Layout
     - ``dogfish_beq.gds``
     - ASAP7, the seven SRAM macros as empty cells under their own names, because the kit has no layout for them; the outline (layer 235/0) is the die less the PLL keep-out, and no layer has a shape in the keep-out
   * - Abstract
     - ``dogfish_beq.lef``
     - signal pins on M4 (west and east) and M5 (north and south), supply pins on M9, M1 to M8 obstructed over the die less the PLL keep-out, nothing at all in the keep-out, symmetry X and Y
   * - Timing models, functional mode
     - ``dogfish_beq_ss.lib``, ``dogfish_beq_ff.lib``
     - one corner a session, from the routed database on the sign-off parasitics of that corner, without the driving cells of the block's own constraints
   * - Timing models, scan shift
     - ``dogfish_beq_shift_ss.lib``, ``dogfish_beq_shift_ff.lib``
     - the same, on ``scan_clk`` with scan_mode and scan_en high
   * - Netlist
     - ``dogfish_beq.v``
     - the routed netlist with scan stitched
   * - Parasitics
     - ``dogfish_beq_ss.spef``, ``dogfish_beq_ff.spef``
     - the sign-off extraction, for flat timing at the top (``read_spef -path`` for each instance)
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - the block's own, by mode
   * - Pin order
     - ``dogfish_beq.pins``
     - edge, order, position and layer of every signal pin
   * - Scan chains
     - ``dogfish_beq_chains.txt``
     - every chain's registers in shift order, with their polarity and clock
   * - Crossings
     - ``crossings/``
     - requirements item 9 at SS and FF, with the table ``crossings.rst``

Release 1.6
-----------

Release 1.6 was built from its RTL through the whole flow and signed off (run records, Release 1.6). Release 1.5 was an ECO on the routed release 1.4 database (DEF sha256 ``2874dca153a8``). Against release 1.5 the top sees the following changes:

- Packet type 5, which invalidates every ONU at once, is part of the RTL. The MAC that drives the north port may send it as before (Dogfish-BEQ interface, MAC port).
- A time base set empties the descriptor queue and counts the queued descriptors as missed (Dogfish-BEQ interface, Pairing).
- A write-back of a converged burst after a time base set that was executed since its bank was paired leaves the ONU's age long (Dogfish-BEQ interface, ONU state).
- ``mac_ready`` and ``tap_valid`` are low from the first ``clk_fast`` edge of reset, whatever state the block powered up in (Dogfish-BEQ interface, Resets).
- The layout is new, and so is every view written from it: ``dogfish_beq.gds``, ``dogfish_beq.lef``, the four timing views, ``dogfish_beq.v``, both SPEF files, ``dogfish_beq.pins`` and ``dogfish_beq_chains.txt``. The top must take all of them from release 1.6's hand-off and must not mix them with release 1.5's.

The constraints are the same as release 1.5's, byte for byte. The abstract keeps release 1.5's size, symmetry, obstructions and M9 supply pins, and every signal pin stays on its edge and layer, so the top's floorplan, orientations, supply and PLL keep-out need no change. The signal pins were placed again along their edges, however. Release 1.5 kept release 1.4's abstract and pin order byte for byte, and against release 1.4's DEF, 491 of release 1.6's 543 signal pins have moved, by up to 105 um, so the order differs on every edge. ``clk_fast``, ``scan_en`` and ``scan_mode`` have not moved, ``rst_n`` has moved 0.4 um and ``cap_rst_n`` 3.6 um, and ``clk_cap`` has moved 86 um south along the west edge, to y = 5.196 um. The top must place its ports and route its wires to the new ``dogfish_beq.pins``. Release 1.5's own hand-off files were not available for this comparison, so we compared the PINS sections of the two DEFs.

The chain list differs as well (see "Scan" below). Chains 6 and 11 hold 335 registers and their ``scan_out`` is inverted, and chain 15 holds 336 and its ``scan_out`` is not inverted. The mean clock arrivals from which the port budgets count are 2.2 to 2.6 ps later at the clk_fast registers and 6.5 to 7.7 ps later at the clk_cap registers than in release 1.5, whose clock report gave release 1.4's figures (see "Clocks and resets").

Placement and orientation
-------------------------

The block is 185.004 um wide and 142.29 um high. The abstract allows R0, MX, MY and R180. It must not be turned by 90 degrees, because M4 pins and M5 pins would then lie across their layers' directions.

The PLL keep-out belongs to the top. In R0 it is the square from (147.960, 0) to (185.004, 37.044) um in the block's own coordinates, a fifth of the block's width on a side, snapped to the placement sites. The block has nothing in it on any layer: the abstract has no obstruction and no pin there, and the GDS has no shape there, its outline included. ``make handoff`` reads the GDS layer by layer to check this, and so does ``make gds-keepout`` in the layout checks. The block's own placement blockage reaches 37.260 um, to whole rows, so the nearest shape above the square (the rails and cell edges of the next row) stands 0.19 um above its north edge. The M1 rails of the rows to the west end on its west edge. No pin stands on its edges, and ``clk_fast`` is on the south edge 2.9 um west of it.

The top may place the sampling-clock PLL in the keep-out, with the PLL's own wires, its clock output to ``clk_fast`` among them, and the straps that feed it. It must put no other cell, signal wire or strap there, and it must keep the kit's spacing to the block's shapes on the square's west and north edges. The trial below leaves 2 um on those two edges and places the PLL flush with the block's outline on the other two.

LEF has no way to give a macro an L-shaped outline other than an OVERLAP layer, which the kit's technology LEF does not define. The abstract therefore keeps SIZE as the whole rectangle and leaves the corner empty. A router then sees the corner as free, and the trial's global route reached each PLL's pin through it. A placer that checks overlap by bounding box refuses a PLL there: OpenROAD's ``place_macro`` stopped with MPL-0041 ("Found overlap with other macros") in the trial. The top must place the PLL as a fixed instance with ``place_macro -allow_overlap`` (or by a FIXED placement in DEF), and check overlap on the abstract's shapes rather than on bounding boxes, as ``make top-trial`` does. The GDS outline is the polygon of the die less the keep-out, for any tool that reads it from the stream.

Mirroring moves the keep-out and the pin edges with it. The layer of each pin stays the same.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Keep-out, and the PLL edge that faces clk_fast
     - clk_fast, rst_n, scan
     - MAC port
     - Capture port, clk_cap
     - Tap output
   * - R0
     - southeast, PLL west edge
     - south
     - north
     - west
     - east
   * - MY
     - southwest, PLL east edge
     - south
     - north
     - east
     - west
   * - MX
     - northeast, PLL west edge
     - north
     - south
     - west
     - east
   * - R180
     - northwest, PLL east edge
     - north
     - south
     - east
     - west

Under MY the order of the pins along the south and north edges reverses, and under MX the order along the west and east edges reverses. The top trial below placed all four orientations and read these edges back from the placed layout.

Pin order file
--------------

``dogfish_beq.pins`` has one line per signal pin, after a header line that starts with ``#``. The six fields are separated by spaces.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - pin
     - port name, with the bit index for a bus (``cap_data[17]``)
   * - edge
     - south, east, north or west, in R0
   * - order
     - position along the edge, from 1: south and north edges from west to east, west and east edges from south to north
   * - x, y
     - pin centre in um, in the block's own coordinates (R0)
   * - layer
     - M4 on the west and east edges, M5 on the south and north edges

Supply pins lie over the core on M9 and are listed in the abstract only. An instance's pin positions follow from its placement: under MY, x becomes 185.004 - x, and under MX, y becomes 142.29 - y.

Clocks and resets
-----------------

Each instance takes the pins below. ``clk_fast`` enters on the south edge beside the keep-out, from the PLL that the top places there. The block divides it into clk_half and clk_quarter, so the top sees only the root. ``clk_cap`` enters on the west edge from the receive chain of the instance's own PON port and is asynchronous to the root.

.. list-table::
   :header-rows: 1

   * - Pin
     - Source at the top
     - Shared by the eight instances
     - Edge (R0)
   * - ``clk_fast``
     - the PLL that the top places in the instance's own keep-out (see "Placement and orientation"), one PLL per instance, not one leaf of a shared tree
     - no, each instance has its own PLL. The trial of eight instances times the eight PLL outputs as one clock, so a top whose PLLs are not phase-aligned must time each instance's ports to its own PLL's clock.
     - south
   * - ``clk_cap``
     - the receive chain of the instance's port
     - no
     - west
   * - ``rst_n``
     - the chip's reset, timed to clk_fast
     - only through a synchronizer per instance onto that instance's ``clk_fast``, since the eight PLLs need not be aligned
     - south
   * - ``cap_rst_n``
     - the port's capture reset, timed to clk_cap
     - no
     - west
   * - ``scan_mode``, ``scan_en``
     - the test controller
     - may be
     - south

The block's budgets assume that each clock pin is driven by ``BUFx4_ASAP7_75t_R`` and each input by ``BUFx2_ASAP7_75t_R``. The clk_fast pin loads its driver with 10.4 fF at SS (12.0 fF at FF), and clk_cap with 0.8 fF (0.9 fF); every other pin with at most a few fF, since its cells stand within 10 um (see "Timing at the boundary"). Each instance's clk_fast pin is therefore driven directly by the PLL in its own keep-out (see "Top trial").

Clock latency inside the block, from the pin to the registers, as the functional views give it (rising edge, 0 ps slew at the pin):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Latest (ps)
   * - clk_fast
     - SS
     - 189.9
     - 242.5
   * - clk_fast
     - FF
     - 119.3
     - 144.7
   * - clk_cap
     - SS
     - 155.2
     - 170.8
   * - clk_cap
     - FF
     - 88.9
     - 102.3

The port budgets count from the mean clock arrival at the registers of the port's clock, so a top register that talks to the block meets its budget when it is clocked near that arrival, not near the pin. In the clock report of the release 1.6 run the mean arrival at the clk_fast registers is 238.3 ps at SS, 179.3 ps at TT and 147.5 ps at FF, and at the clk_cap registers 168.9, 123.4 and 97.9 ps.

``rst_n`` and ``cap_rst_n`` are sampled by port logic directly, so that ``mac_ready`` and ``tap_valid`` are low from the first ``clk_fast`` edge of reset, whatever state the block powered up in, and the capture port is off from the next ``clk_cap`` edge. The top must therefore deliver both as inputs timed to their own clock, within 30% of its period, for assertion and release alike. Their release is synchronized again inside the block. Each reset must stay low for at least 16 cycles of its own clock (15.1 ns for ``rst_n``, 20.5 ns for ``cap_rst_n``), with both clocks running, because each reset also reaches the other side of the burst buffer through a synchronizer.

Timing at the boundary
----------------------

On-chip variation takes one rule at the top: derate every cell delay and every net delay by the block's 0.95 early and 1.05 late, the instances' own delay arcs included, and no check arc. A top that derates its whole design by these figures (``set_timing_derate -early -cell_delay 0.95``, ``-late -cell_delay 1.05``, and the same with ``-net_delay``) needs nothing more; one that uses other figures sets these on the instances. The views' setup and hold checks already carry the block's variation, the 10% of the memories included, so ``-cell_check`` must stay at 1.0 on them. Their delay arcs, clock to output, are nominal: a Liberty arc holds one table for early and late, and the timer did not apply a derate group written into a view (runs, views 1.3). Without the derate the outputs read 19 to 31 ps optimistic at SS on the final route's views.

Every cell on the net of a data port, input or output, stands within 10 um of its pin (``make port-cells``), so the wire behind each pin is short and the views' pin capacitances are those of one or two cells' pins and a few microns of wire. Where a pin's first cell stood 72 um away, as at ``scan_in[6]`` in release 1.2, the view stood for that wire by one capacitance at the pin, the top's driver was timed into it, and the view read hold 4.3 ps better than flat timing. On a first layout of release 1.3, an output whose buffer stood 170 um from the pin read hold 4.1 ps better through the views than flat once the top's wire hung on it (DEF sha256 ``69de4bc10f77``, trial of eight instances). The clock inputs keep the cells of the clock tree, which stand 12.8 um from clk_fast's pin.

We compared each view with flat timing of the routed block on the same parasitics (``make check-views``), at every port, in both modes and at SS and FF. Both sides use the block's own clocks, drivers, loads and port budgets. The view is one instance in a netlist of its own, with the budgets' reference latency added to its input and output delays, and with the derate above on its cells. A port whose slack through the view exceeds its flat slack by more than 3 ps fails the check. No port has a tolerance of its own, and the top keeps no margin on the views. The table gives the worst bit of each group. Setup is how long before the clock edge at the block's clock pin the data must reach the input pin, and hold how long after that edge it must stay. Clock-to-output counts from the same edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Mode, corner
     - Setup slack, flat / view (ps)
     - Hold slack, flat / view (ps)
     - View optimistic by, setup / hold (ps)
     - At the pin, flat / view (ps)
   * - north inputs
     - functional, SS
     - 162.1 / 162.7
     - 58.9 / 59.8
     - 1.0 / 0.9
     - setup 21.6 / 20.9, hold 150.4 / 149.5
   * - north output
     - functional, SS
     - 222.5 / 222.8
     - 173.0 / 173.7
     - 0.3 / 0.7
     - clock-to-output 479.8 / 479.5 max, 398.3 / 399.0 min
   * - east outputs
     - functional, SS
     - 198.8 / 198.8
     - 147.4 / 148.4
     - 0.6 / 1.1
     - clock-to-output 598.5 / 598.4 max, 372.7 / 373.7 min
   * - west inputs
     - functional, SS
     - 481.3 / 481.6
     - 42.5 / 43.3
     - 0.4 / 1.1
     - setup -2.5 / -2.7, hold 104.5 / 103.7
   * - resets
     - functional, SS
     - 149.1 / 149.5
     - 38.6 / 39.5
     - 0.4 / 0.8
     - setup 248.4 / 250.6, hold 150.6 / 149.7
   * - scan inputs
     - functional, SS
     - 330.4 / 331.5
     - 61.3 / 62.2
     - 1.2 / 0.9
     - setup 40.9 / 39.7, hold 148.0 / 147.1
   * - scan outputs
     - functional, SS
     - 282.6 / 282.6
     - 147.8 / 147.8
     - 0.5 / 1.1
     - clock-to-output 607.4 / 607.3 max, 310.7 / 310.8 min
   * - north inputs
     - functional, FF
     - 298.9 / 299.5
     - 20.7 / 20.8
     - 0.7 / 0.1
     - setup -15.3 / -15.9, hold 107.0 / 106.9
   * - north output
     - functional, FF
     - 347.3 / 347.0
     - 75.6 / 76.2
     - -0.3 / 0.6
     - clock-to-output 255.0 / 255.2 max, 219.3 / 219.8 min
   * - east outputs
     - functional, FF
     - 379.0 / 378.7
     - 63.0 / 63.6
     - -0.1 / 0.8
     - clock-to-output 318.2 / 318.5 max, 206.6 / 207.3 min
   * - west inputs
     - functional, FF
     - 570.5 / 570.5
     - 13.6 / 13.9
     - 0.1 / 0.5
     - setup -13.3 / -13.4, hold 68.0 / 67.7
   * - resets
     - functional, FF
     - 348.6 / 349.3
     - 14.3 / 14.6
     - 0.7 / 0.3
     - setup 125.0 / 127.3, hold 101.2 / 101.2
   * - scan inputs
     - functional, FF
     - 483.1 / 483.8
     - 15.4 / 15.7
     - 0.8 / 0.3
     - setup -11.8 / -12.5, hold 102.7 / 102.6
   * - scan outputs
     - functional, FF
     - 478.3 / 477.9
     - 62.4 / 62.4
     - 0.0 / 0.7
     - clock-to-output 311.6 / 312.0 max, 160.0 / 160.0 min
   * - north inputs
     - shift, SS
     - 6419.9 / 6420.6
     - 59.0 / 59.8
     - 1.0 / 0.9
     - setup 21.6 / 20.9, hold 150.4 / 149.5
   * - north output
     - shift, SS
     - 6478.7 / 6479.0
     - 173.0 / 173.7
     - 0.3 / 0.7
     - clock-to-output 479.8 / 479.5 max, 398.3 / 399.0 min
   * - east outputs
     - shift, SS
     - 6360.0 / 6360.1
     - 147.4 / 148.4
     - 0.6 / 1.1
     - clock-to-output 598.5 / 598.4 max, 372.7 / 373.7 min
   * - west inputs
     - shift, SS
     - 6511.3 / 6512.2
     - 22.5 / 24.1
     - 1.1 / 1.9
     - setup -69.8 / -70.8, hold 186.8 / 185.3
   * - resets
     - shift, SS
     - 6219.3 / 6219.7
     - 18.7 / 20.2
     - 0.4 / 1.6
     - setup 222.1 / 221.7, hold 190.7 / 189.1
   * - scan inputs
     - shift, SS
     - 6402.0 / 6402.9
     - 42.5 / 44.0
     - 1.2 / 1.6
     - setup 39.5 / 38.6, hold 166.9 / 165.3
   * - scan outputs
     - shift, SS
     - 6351.2 / 6351.2
     - 152.8 / 153.6
     - 0.9 / 1.1
     - clock-to-output 607.4 / 607.3 max, 378.1 / 378.9 min
   * - north inputs
     - shift, FF
     - 6558.3 / 6558.9
     - 18.6 / 18.7
     - 0.7 / 0.1
     - setup -15.3 / -15.8, hold 107.0 / 106.9
   * - north output
     - shift, FF
     - 6602.0 / 6601.7
     - 77.7 / 78.2
     - -0.3 / 0.6
     - clock-to-output 254.9 / 255.2 max, 219.2 / 219.8 min
   * - east outputs
     - shift, FF
     - 6538.8 / 6538.5
     - 65.0 / 65.7
     - -0.1 / 0.8
     - clock-to-output 318.2 / 318.5 max, 206.6 / 207.3 min
   * - west inputs
     - shift, FF
     - 6597.4 / 6598.0
     - 8.7 / 9.1
     - 0.7 / 0.5
     - setup -54.4 / -55.0, hold 116.9 / 116.5
   * - resets
     - shift, FF
     - 6420.4 / 6421.0
     - 9.5 / 9.8
     - 0.7 / 0.4
     - setup 122.6 / 122.0, hold 116.1 / 115.8
   * - scan inputs
     - shift, FF
     - 6554.9 / 6555.5
     - 10.6 / 10.9
     - 0.8 / 0.3
     - setup -11.8 / -12.5, hold 115.0 / 114.7
   * - scan outputs
     - shift, FF
     - 6545.4 / 6545.0
     - 59.5 / 60.1
     - -0.1 / 0.7
     - clock-to-output 311.6 / 312.0 max, 201.1 / 201.7 min

Every port is within 1.9 ps of flat timing or pessimistic, in both modes and at both corners. The largest figures are in shift mode at SS, in hold at the west inputs (1.9 ps), the resets and the scan inputs (1.6 ps each). The largest in setup is 1.2 ps, at the scan inputs at SS in both modes. In release 1.2's views, compared the same way, ``scan_in[6]`` and ``scan_in[12]`` read hold 4.3 ps optimistic at SS and 3.5 ps at FF in both modes, and three west inputs 3.2 ps in shift at SS; the run records (Releases, Release 1.3) give the table of both releases. Part of what remains at each input comes from the clock pin: its first cells stand 12.8 um from it, and the view's clock pin, like its inputs, is one capacitance. On release 1.2's layout that term was 1.3 ps at ``scan_in[6]`` (run records, views 1.3); it was not split out again on release 1.6's layout.

The scan inputs' paths in functional mode are false (scan_en is held low), but the scan flops' checks carry no condition on scan_en, so flat timing and the views both time them; they are compared like every other port.

In shift mode the flat session reads the sequential cells with the clock gates' conditional arcs taken out. With scan_en held high the timer passes no clock edge through those arcs and would leave the registers behind the gates untimed. With the arcs as the kit gives them, the search from ``scan_mode``, held by case analysis, had not ended when the session's 15-minute time-out stopped it.

The flat session also does not search from a port held by case analysis (``scan_en`` and ``scan_mode``), since such a port carries no path. On release 1.6's layout the search from ``scan_mode`` in shift mode at FF had not ended after 30 minutes even without the gates' conditional arcs. Both ports therefore have no slack in either mode, flat or through the views, and every other port is timed.

The check fails, as it must, on a bad view written with the block's on-chip variation taken out, so that its checks are nominal. The north inputs then read 22.1 ps optimistic in setup and 19.3 ps in hold at SS, and the resets up to 28.0 ps. The views of release 1.2's layout, on its own sign-off parasitics, fail the check at 11 ports (runs, views 1.3).

Floorplan and supply
--------------------

Signals use M1 to M7. M8 and M9 carry the supply mesh, fed from the block's M9 pins: 17 straps of each rail, 1.6 um wide and 10.8 um apart, four of them shortened beside the keep-out. The static drop limit of 2% per rail is shared between the levels, because their drops add. The block keeps its own static drop at 1.0% per rail or less. On the release 1.6 layout it is 0.69% on VDD (4.82 mV of 0.7 V) and 0.62% on VSS (4.31 mV), at TT on the workload as sign-off measures it. At SS (0.63 V, 100 C), on the same workload with the instance power of that corner, the project's own solution of the grid gives 0.69% on VDD (4.32 mV of 0.63 V) and 0.61% on VSS (3.85 mV) (``make ir-ss``). The top's grid may therefore drop 1.31% on VDD (9.2 mV) and 1.38% on VSS (9.7 mV) at TT, and 1.31% (8.3 mV) and 1.39% (8.8 mV) at SS, at each instance's M9 pins, and at least 1.0% with any layout that keeps to the block's share.

The block's figure holds each M9 strap at the supply along its length. The top's grid must reach every M9 strap at points no more than about 35 um apart, and that drop is part of the top's share. Fed only at the block's edge, a strap would drop about 16 mV in its own middle. These two figures were worked out on release 1.4's layout, whose grid and supply pins release 1.6 keeps, and were not worked out again.

Each instance draws 60.3 mA per rail at TT on the workload (42.2 mW). Of that, 36.6 mA come from the macros as sign-off counts them (below). With the requirements' 8.4 mW for the seven macros in place of 25.6 mW, an instance draws about 36 mA per rail. At SS it draws 62.7 mA (31.1 mW of cells and the same 8.4 mW added to the macros, at 0.63 V).

Power
-----

One instance takes 42.2 mW at TT on the bench's workload. Eight instances that all run that workload take 338 mW. The seven macros take 25.6 mW of each instance's 42.2 mW: 17.2 mW from their typical Liberty and 8.4 mW that the sign-off configuration adds per macro (1.5 mW for each register file, 0.8 mW for each RAM). The requirements give those 8.4 mW alone as the macros' power for IR analysis, so the figure overstates the memories by about 17 mW, and the drop above with them. The macros have typical views only, so their share, and with it the total, is an estimate. Leakage is 0.97 mW of the total at TT.

Scan
----

The block has 16 chains of 5,577 registers in all. In scan shift the top drives ``scan_mode`` and ``scan_en`` high and runs ``scan_clk`` on the ``clk_fast`` pin at 100 MHz (10 ns). The dividers pass the root, and the ``clk_cap`` registers take it through the block's clock mux. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and its registers are ordered by clock leaf after the clock tree is built. Each chain of the synchronous clocks starts at a clk_fast register, because the views time every ``scan_in`` port against clk_fast. The scan flops have only an inverting output, so a bit is inverted at every stage, and ``dogfish_beq_chains.txt`` gives the polarity of each register and of each chain's output.

.. list-table::
   :header-rows: 1

   * - Chain
     - Registers
     - Clocks in functional mode
     - scan_out inverted
   * - 0
     - 551
     - clk_cap only
     - yes
   * - 1 to 14
     - 335 each
     - the synchronous clocks
     - yes
   * - 15
     - 336
     - the synchronous clocks
     - no

The longest chain sets the shift length at 551 clocks. All 32 scan pins are on the south edge in R0.

Burst spacing
-------------

The engine acquires one burst at a time. A burst that arrives while the engine is busy waits in the second bank. The figures below come from the bench's workload run on release 1.4 and were not measured again on release 1.6. In the release 1.6 sign-off the workload run gives the same preamble-to-taps time (4430.3 ns) and cycle count (53,015) as release 1.4's.

- A burst that finds the engine idle ends 4.00 us after the last beat of its preamble.
- The engine's service time per burst of eight passes, 3.99 us (2118 clk_half cycles), is the minimum sustained spacing between the ends of two preambles. Bursts that keep to it each end within 4.5 us.
- A pair of bursts that starts with the engine idle may come as close as 3.49 us (1854 cycles). The second burst then ends later by the difference, so only the first pair after an idle engine may use the closer bound. A third burst must again keep the sustained spacing from the second.
- A preamble that finds both banks full is dropped and counted. Closer bursts are queued and late, never lost, while a bank is free.

Crossings
---------

``make handoff`` writes the crossing report of requirements item 9 into ``crossings/``, at SS and FF on the sign-off parasitics of each corner:

- ``pairs_slow.tsv`` and ``pairs_fast.tsv``, one row for each pair of launch and capture register on a path between clk_fast, clk_half and clk_quarter, with both registers' clock latencies, the skew, the setup and hold slack of the pair's worst path, and the exception on each check, if any
- ``slow.log`` and ``fast.log``, with each corner's counts by clock pair and its verdict
- ``crossings.rst``, a table of them by clock pair and corner, which ``make crossings-doc`` also writes into the documents

Skew is the capture register's clock latency less the launch register's, each latency taken midway between early and late arrival. A clock gate would count as a capture register, because its latch captures the enable. The clock-gate enables of crossing paths are registered in the gate's own clock, however, so no pair ends at a gate. No timing exception applies to a pair between the synchronous clocks.

At each corner the report times 12,500 pairs for setup and hold and cuts none. Of these, 12,485 join two registers (1,258 launch and 2,732 capture registers), and 15 have a port at one end and therefore no skew. The report passes at SS and FF, and the skew largest in magnitude stays within the 80 ps limit:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pairs
     - Worst register skew (ps)
     - Launch, capture
     - Worst setup / hold slack (ps)
   * - SS
     - 12,500
     - -35.7
     - clk_quarter, clk_half
     - 229.5 / 56.1
   * - FF
     - 12,500
     - 16.6
     - clk_half, clk_quarter
     - 478.3 / 23.9

The layout checks of ``make signoff`` run the same report on the router's parasitics, where the worst skew is -34.5 ps at SS and 15.6 ps at FF. The report fails, as it must, when the clock of one sum register of the FIR tree is made 100 ps late (-94.5 ps at one clk_fast to clk_half pair). A release layout must pass at both corners.

Top trial
---------

``make top-trial`` tries the views as a top owner would, with a PLL in every keep-out and the top's wires, and times the same top flat. It generates a netlist of eight instances and eight PLL placeholders, in which each instance's ``clk_fast`` is wired to its own PLL's clock output and every other pin has a top port of its own. The placeholder (``tests/cases/pll_placeholder``) is a 35.044 um square, the keep-out less 2 um, obstructed on M1 to M9, with its clock output on M4 on its west edge 1 um from its south edge, and a Liberty cell with that pin and no arcs. It is named as a placeholder and carries no figure of a real PLL.

The router places the instances in one row in a die of 1660.0 x 182.3 um, with 20 um channels, in the orientations R0, MY, MX, R180, R0, MY, MX, R180, so that neighbours face each other mirrored and every edge of an instance faces the die's edge or a channel that runs to it. Each PLL is placed, fixed, in its instance's keep-out in the instance's orientation, flush with the block's outline and 2 um from the keep-out's inner edges, so that its clock output faces ``clk_fast``. The trial fails on any overlap of a PLL with an obstruction or pin shape of any block on any layer, on an instance whose ``clk_fast`` is not on its own PLL's output alone, and on a global route that overflows. It places the 4,336 top ports on the die's edges nearest their pins and routes the top's wires, the PLLs' clock wires among them, globally on M2 to M7. The wires' parasitics are the router's estimate from that route, with the platform's resistance and capacitance per layer. In two rows of four (release 1.3), the wires from the edges that faced the channel between the rows had to cross the other row, and the route overflowed.

On the release 1.6 database the eight PLLs overlapped no block shape, the route did not overflow, and each PLL's wire to ``clk_fast`` was 8.55 to 9.69 um long (the router's global route length, which counts one gcell per wire): 8.55 to 9.12 um in R0 and MY, 9.12 to 9.69 um in MX and R180. The bad cases fail, as they must: release 1.3's abstract, which obstructed the keep-out (80 overlaps), a netlist that drives each ``clk_fast`` from the next instance's PLL, and a route with a twentieth of each layer's tracks.

The top is then timed in both modes at SS and FF, each mode and corner in a session of its own, twice:

- through the views: the placed top with the abstract, the view of that mode and corner for every instance, the placeholders, and the top's wires;
- flat: the top netlist with each instance's routed netlist (``dogfish_beq.v``), each instance's sign-off parasitics of that corner under ``read_spef -path``, and the nets that cross an instance's edge as one net with the top's wire. The timer takes a crossing net's parasitics from its top-level net alone, so ``scripts/top_trial_spef.py`` joins the top's wire and the block's wire behind each pin into one network under the top net's name.

Both sessions use the block's budgets on the top ports, with the budgets' reference latency added as in "Timing at the boundary", the block's drivers and loads, one clk_fast on the eight PLL outputs (in shift mode scan_clk, which the top brings through the PLL's bypass to the same pin), an asynchronous clk_cap for each instance, and the rule for on-chip variation above on the whole top, its wires included. The PLL's output is an ideal source, since the placeholder has no drive of its own. A port whose slack through the views is more than 3 ps above its flat slack fails. The check fails, as it must, when the top is timed at SS through the FF view.

We ran it on the views, netlist and parasitics of the release 1.6 run. Each flat session read the eight netlists, about 430,000 cells, with their parasitics in 4.6 to 5.4 s and timed them in 2.5 to 2.9 s, in 1.4 to 1.5 GB. A session through the views took about half a second and 75 to 84 MB. All run in the router on four threads.

The table gives, for each group, the worst slack over the eight instances in each session and the largest optimism of the views at any port of the group. Each port is compared with itself, in the same instance.

.. list-table::
   :header-rows: 1

   * - Group
     - Mode, corner
     - Ports, all instances
     - Setup slack, flat / views (ps)
     - Hold slack, flat / views (ps)
     - Views optimistic by, setup / hold (ps)
   * - north inputs
     - functional, SS
     - 296
     - 127.2 / 127.2
     - 96.8 / 96.8
     - -0.0 / 0.1
   * - north output
     - functional, SS
     - 8
     - 236.9 / 236.1
     - 160.3 / 160.3
     - -0.5 / 0.4
   * - east outputs
     - functional, SS
     - 1448
     - 155.4 / 153.5
     - 138.8 / 138.8
     - -0.1 / 1.2
   * - west inputs
     - functional, SS
     - 2064
     - 375.6 / 375.5
     - 49.1 / 49.1
     - 0.0 / 0.1
   * - resets
     - functional, SS
     - 16
     - 114.2 / 114.2
     - 42.2 / 42.2
     - 0.0 / 0.0
   * - scan inputs
     - functional, SS
     - 128
     - 294.3 / 294.2
     - 52.4 / 52.5
     - -0.0 / 0.0
   * - scan outputs
     - functional, SS
     - 128
     - 300.1 / 299.7
     - 157.5 / 157.6
     - -0.1 / 0.1
   * - north inputs
     - functional, FF
     - 296
     - 283.3 / 283.3
     - 35.7 / 35.7
     - -0.0 / 0.1
   * - north output
     - functional, FF
     - 8
     - 349.6 / 348.8
     - 71.7 / 72.0
     - -0.6 / 0.3
   * - east outputs
     - functional, FF
     - 1448
     - 352.5 / 352.1
     - 61.0 / 61.3
     - 0.4 / 0.7
   * - west inputs
     - functional, FF
     - 2064
     - 511.3 / 511.3
     - 16.1 / 16.1
     - 0.1 / 0.1
   * - resets
     - functional, FF
     - 16
     - 333.9 / 333.9
     - 16.3 / 16.3
     - 0.0 / 0.1
   * - scan inputs
     - functional, FF
     - 128
     - 467.5 / 467.5
     - 9.8 / 9.8
     - -0.0 / 0.1
   * - scan outputs
     - functional, FF
     - 128
     - 482.2 / 481.8
     - 70.9 / 71.0
     - -0.1 / 0.1
   * - north inputs
     - shift, SS
     - 296
     - 6385.1 / 6385.1
     - 96.8 / 96.8
     - -0.0 / 0.1
   * - north output
     - shift, SS
     - 8
     - 6493.2 / 6492.3
     - 160.3 / 160.3
     - -0.6 / 0.4
   * - east outputs
     - shift, SS
     - 1448
     - 6316.7 / 6314.8
     - 138.8 / 138.8
     - -0.1 / 1.2
   * - west inputs
     - shift, SS
     - 2064
     - 6368.3 / 6368.3
     - 67.0 / 67.0
     - 0.0 / 0.1
   * - resets
     - shift, SS
     - 16
     - 6156.6 / 6156.7
     - 60.0 / 60.0
     - 0.0 / 0.0
   * - scan inputs
     - shift, SS
     - 128
     - 6364.5 / 6364.4
     - 82.1 / 82.1
     - -0.0 / 0.0
   * - scan outputs
     - shift, SS
     - 128
     - 6368.7 / 6368.3
     - 141.2 / 141.1
     - -0.1 / 0.1
   * - north inputs
     - shift, FF
     - 296
     - 6542.7 / 6542.7
     - 33.6 / 33.6
     - 0.0 / 0.1
   * - north output
     - shift, FF
     - 8
     - 6604.4 / 6603.6
     - 73.8 / 74.1
     - -0.5 / 0.3
   * - east outputs
     - shift, FF
     - 1448
     - 6512.2 / 6511.8
     - 63.1 / 63.4
     - 0.4 / 0.7
   * - west inputs
     - shift, FF
     - 2064
     - 6522.2 / 6522.2
     - 26.2 / 26.2
     - 0.1 / 0.1
   * - resets
     - shift, FF
     - 16
     - 6405.2 / 6405.3
     - 26.3 / 26.4
     - 0.0 / 0.1
   * - scan inputs
     - shift, FF
     - 128
     - 6539.2 / 6539.2
     - 25.7 / 25.7
     - -0.0 / 0.1
   * - scan outputs
     - shift, FF
     - 128
     - 6549.3 / 6548.9
     - 55.9 / 56.0
     - -0.1 / 0.1

Every port of every instance through the views is within 1.2 ps of its flat slack, or pessimistic, over 32,704 slacks in the four runs. The largest optimism is at the east outputs' hold at SS, in both modes. No slack is negative in either session. The worst is 114.2 ps in setup (the resets, functional mode at SS) and 9.8 ps in hold (the scan inputs, functional mode at FF), both the same flat and through the views. Against the single instance of "Timing at the boundary", in functional mode at SS, the top costs setup at every input, up to 106 ps at the west inputs and 35 to 36 ps at the north, reset and scan inputs, and 43 ps at the east outputs. The north and scan outputs gain 14 and 18 ps. Each top port's budget driver drives an unbuffered wire from the die's edge, and the clock reaches ``clk_fast`` from the PLL beside it, earlier than from the block's own budget driver.

A first trial on the final route's views tied the eight clk_fast pins to one top port, and so did rst_n, scan_en and scan_mode, each with the block's single driver. The clock then reached the instances late, and at SS hold fell to -79.4 ps at the north inputs. The netlist gives every pin its own port, and since release 1.4 each ``clk_fast`` its own PLL.

The trial leaves out the top's clock tree, buffers and grid: each top port is driven by the block's budget driver, straight into the top's wire, and each PLL output is an ideal source. The wires are global routes, with the router's estimate of their parasitics, the same in both sessions.
