Dogfish-BEQ integration notes
=============================

Dogfish-BEQ is one flat hard block, ``dogfish_beq``, placed eight times in the OLT DSP, once per PON port. Every instance uses the same views. The instances share nothing but the chip reset and the supply, and each takes ``clk_fast`` from the PLL that the top places in the instance's own keep-out, so each can be placed and timed on its own.

Figures in these notes come from the release 1.4 run at commit ``56f92df``, whose DEF has sha256 ``cddc6272dc8c``, unless a figure names another run. Release 1.5 (ECO database, DEF sha256 ``2874dca153a8``) changes what the section Release 1.5 lists. A few figures come from earlier layouts, release 1.3 (DEF sha256 ``e5a0219041c4``), release 1.2 (DEF sha256 ``fb936755aa1a``), the release 1.1 closure run (DEF sha256 ``37474722cbaf``) and the final route (DEF sha256 ``d62f4460f0ca``), and say so.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final database and the sign-off run of that database, whose DEF it must match. It also writes the crossing reports of requirements item 9 (see "Crossings" below).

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

Release 1.5
-----------

Release 1.5 adds MAC packet type 5, which invalidates every ONU at once (Dogfish-BEQ interface, MAC port). It was made as an ECO on the routed release 1.4 database, so the top receives the same block with 73 cells added in the sequencer and parser area and 150 nets routed again (run records, ECO 1.5). For the top it changes:

- the MAC that drives the north port may send type 5, which release 1.4 accepted and discarded;
- the layout, netlist and parasitics (``dogfish_beq.gds``, ``dogfish_beq.v``, ``dogfish_beq_ss.spef``, ``dogfish_beq_ff.spef``);
- the chain list: chain 1 has one register more (335), and its ``scan_out[1]`` is now inverted (see "Scan" below).

The abstract (``dogfish_beq.lef``), the pin order (``dogfish_beq.pins``) and the constraints are the same as release 1.4's, byte for byte, so the top's floorplan, pin placement, supply and PLL keep-out need no change. The timing views were written again from the ECO database. Every port's slack through them, and flat, moved by at most 0.46 ps from release 1.4's (``mac_ready`` at SS, in both modes), and the views check and the trial of eight instances pass as before. The clock tree has one more sink, on a clk_quarter leaf, and the clock report's figures are unchanged. Figures elsewhere in these notes that name the release 1.4 run hold for release 1.5 too, except for the chain list and the cell counts.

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
     - 177.3
     - 242.4
   * - clk_fast
     - FF
     - 113.2
     - 147.0
   * - clk_cap
     - SS
     - 144.6
     - 167.8
   * - clk_cap
     - FF
     - 81.0
     - 95.3

The port budgets count from the mean clock arrival at the registers of the port's clock, so a top register that talks to the block meets its budget when it is clocked near that arrival, not near the pin. In the clock report of the release 1.4 run the mean arrival at the clk_fast registers is 235.7 ps at SS, 177.1 ps at TT and 145.3 ps at FF, and at the clk_cap registers 162.4, 115.7 and 90.2 ps.

``rst_n`` and ``cap_rst_n`` are sampled by port logic directly, so that ``mac_ready``, ``tap_valid`` and the capture port are off from the next edge. The top must therefore deliver both as inputs timed to their own clock, within 30% of its period, for assertion and release alike. Their release is synchronized again inside the block. Each reset must stay low for at least 16 cycles of its own clock (15.1 ns for ``rst_n``, 20.5 ns for ``cap_rst_n``), with both clocks running, because each reset also reaches the other side of the burst buffer through a synchronizer.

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
     - 109.1 / 109.8
     - 117.9 / 118.7
     - 1.0 / 0.9
     - setup 77.7 / 77.0, hold 89.4 / 88.6
   * - north output
     - functional, SS
     - 243.0 / 243.3
     - 156.0 / 156.8
     - 0.3 / 0.9
     - clock-to-output 456.1 / 455.8 max, 379.3 / 380.1 min
   * - east outputs
     - functional, SS
     - 199.3 / 199.9
     - 140.2 / 141.2
     - 0.6 / 1.2
     - clock-to-output 594.8 / 594.2 max, 363.5 / 364.5 min
   * - west inputs
     - functional, SS
     - 337.1 / 337.2
     - 126.3 / 127.3
     - 0.3 / 1.4
     - setup 146.8 / 146.6, hold 12.7 / 11.7
   * - resets
     - functional, SS
     - 85.1 / 86.1
     - 98.1 / 98.8
     - 1.0 / 1.1
     - setup 371.0 / 370.9, hold 109.2 / 108.5
   * - scan inputs
     - functional, SS
     - 344.4 / 345.4
     - 113.1 / 113.9
     - 1.0 / 1.0
     - setup 114.1 / 114.0, hold 94.2 / 93.4
   * - scan outputs
     - functional, SS
     - 309.0 / 309.4
     - 154.2 / 155.2
     - 0.8 / 1.2
     - clock-to-output 577.8 / 577.4 max, 377.5 / 378.5 min
   * - north inputs
     - functional, FF
     - 280.2 / 280.8
     - 47.6 / 47.6
     - 0.7 / 0.1
     - setup 6.0 / 5.5, hold 78.3 / 78.2
   * - north output
     - functional, FF
     - 349.3 / 349.0
     - 73.7 / 74.2
     - -0.3 / 0.6
     - clock-to-output 250.3 / 250.6 max, 215.6 / 216.1 min
   * - east outputs
     - functional, FF
     - 367.2 / 367.1
     - 64.9 / 65.5
     - -0.1 / 0.8
     - clock-to-output 327.4 / 327.6 max, 206.8 / 207.4 min
   * - west inputs
     - functional, FF
     - 510.6 / 510.6
     - 52.1 / 52.5
     - 0.1 / 0.6
     - setup 52.8 / 52.8, hold 22.1 / 21.6
   * - resets
     - functional, FF
     - 334.1 / 334.8
     - 47.5 / 47.4
     - 0.6 / 0.4
     - setup 174.3 / 174.3, hold 78.4 / 78.4
   * - scan inputs
     - functional, FF
     - 488.0 / 488.6
     - 48.3 / 48.4
     - 0.8 / 0.4
     - setup 42.2 / 42.1, hold 77.5 / 77.5
   * - scan outputs
     - functional, FF
     - 477.8 / 477.3
     - 63.2 / 63.8
     - 0.0 / 0.7
     - clock-to-output 309.5 / 310.0 max, 197.7 / 197.8 min
   * - north inputs
     - shift, SS
     - 6369.2 / 6369.9
     - 114.8 / 115.6
     - 1.0 / 0.9
     - setup 77.7 / 77.0, hold 89.4 / 88.6
   * - north output
     - shift, SS
     - 6497.0 / 6497.3
     - 159.1 / 159.9
     - 0.3 / 0.8
     - clock-to-output 456.1 / 455.8 max, 379.3 / 380.1 min
   * - east outputs
     - shift, SS
     - 6358.3 / 6358.9
     - 143.3 / 144.3
     - 0.6 / 1.2
     - clock-to-output 594.8 / 594.2 max, 363.5 / 364.5 min
   * - west inputs
     - shift, SS
     - 6394.9 / 6395.9
     - 78.2 / 79.9
     - 1.1 / 2.1
     - setup 51.9 / 51.0, hold 126.0 / 124.3
   * - resets
     - shift, SS
     - 6157.6 / 6158.6
     - 95.0 / 95.8
     - 1.0 / 1.8
     - setup 289.3 / 288.3, hold 109.2 / 108.5
   * - scan inputs
     - shift, SS
     - 6416.8 / 6417.8
     - 110.0 / 110.8
     - 1.0 / 1.7
     - setup 30.0 / 29.1, hold 94.2 / 93.4
   * - scan outputs
     - shift, SS
     - 6375.4 / 6375.7
     - 157.2 / 158.2
     - 1.2 / 1.2
     - clock-to-output 577.8 / 577.4 max, 377.5 / 378.5 min
   * - north inputs
     - shift, FF
     - 6539.4 / 6539.9
     - 44.8 / 44.9
     - 0.7 / 0.1
     - setup 6.0 / 5.5, hold 78.3 / 78.2
   * - north output
     - shift, FF
     - 6604.3 / 6604.0
     - 76.5 / 77.0
     - -0.3 / 0.6
     - clock-to-output 250.3 / 250.6 max, 215.6 / 216.1 min
   * - east outputs
     - shift, FF
     - 6527.2 / 6527.1
     - 67.7 / 68.3
     - -0.1 / 0.8
     - clock-to-output 327.4 / 327.6 max, 206.8 / 207.4 min
   * - west inputs
     - shift, FF
     - 6555.4 / 6556.0
     - 27.7 / 28.2
     - 0.7 / 0.7
     - setup -10.0 / -10.6, hold 95.4 / 94.9
   * - resets
     - shift, FF
     - 6405.7 / 6406.3
     - 44.7 / 44.7
     - 0.6 / 0.5
     - setup 139.7 / 139.1, hold 78.4 / 78.4
   * - scan inputs
     - shift, FF
     - 6559.5 / 6560.1
     - 45.0 / 45.4
     - 0.8 / 0.4
     - setup -14.1 / -14.7, hold 78.2 / 77.7
   * - scan outputs
     - shift, FF
     - 6545.1 / 6544.6
     - 66.0 / 66.6
     - -0.1 / 0.7
     - clock-to-output 309.5 / 310.0 max, 205.1 / 205.7 min

Every port is within 2.1 ps of flat timing or pessimistic, in both modes and at both corners. The largest figures are in shift mode at SS: hold at the west inputs (2.1 ps), the resets (1.8 ps) and the scan inputs (1.7 ps), and setup at the scan outputs (1.2 ps). In release 1.2's views, compared the same way, ``scan_in[6]`` and ``scan_in[12]`` read hold 4.3 ps optimistic at SS and 3.5 ps at FF in both modes, and three west inputs 3.2 ps in shift at SS; the run records (Releases, Release 1.3) give the table of both releases. Part of what remains at each input comes from the clock pin: its first cells stand 12.8 um from it, and the view's clock pin, like its inputs, is one capacitance. On release 1.2's layout that term was 1.3 ps at ``scan_in[6]`` (run records, views 1.3); it was not split out again on this layout.

The scan inputs' paths in functional mode are false (scan_en is held low), but the scan flops' checks carry no condition on scan_en, so flat timing and the views both time them; they are compared like every other port.

In shift mode the flat session reads the sequential cells with the clock gates' conditional arcs taken out. With scan_en held high the timer passes no clock edge through those arcs and would leave the registers behind the gates untimed; with the arcs as the kit gives them, the search from ``scan_mode``, held by case analysis, had not ended when the session's 15-minute time-out stopped it. Without them it ends at once and finds no path, and every port is timed.

The check fails, as it must, on a bad view written with the block's on-chip variation taken out, so that its checks are nominal. The north inputs then read 26.3 ps optimistic in setup and 22.9 ps in hold at SS. The views of release 1.2's layout, on its own sign-off parasitics, fail the check at 11 ports (runs, views 1.3).

Floorplan and supply
--------------------

Signals use M1 to M7. M8 and M9 carry the supply mesh, fed from the block's M9 pins: 17 straps of each rail, 1.6 um wide and 10.8 um apart, four of them shortened beside the keep-out. The static drop limit of 2% per rail is shared between the levels, because their drops add. The block keeps its own static drop at 1.0% per rail or less. On the release 1.4 layout it is 0.53% on VDD (3.74 mV of 0.7 V) and 0.48% on VSS (3.35 mV), at TT on the workload as sign-off measures it. At SS (0.63 V, 100 C), on the same workload with the instance power of that corner, the project's own solution of the grid gives 0.54% on VDD (3.40 mV of 0.63 V) and 0.48% on VSS (3.05 mV) (``make ir-ss``). The top's grid may therefore drop 1.47% on VDD (10.3 mV) and 1.52% on VSS (10.6 mV) at TT, and 1.46% (9.2 mV) and 1.52% (9.6 mV) at SS, at each instance's M9 pins, and at least 1.0% with any layout that keeps to the block's share.

The block's figure holds each M9 strap at the supply along its length. The top's grid must reach every M9 strap at points no more than about 35 um apart, and that drop is part of the top's share. Fed only at the block's edge, a strap would drop about 16 mV in its own middle.

Each instance draws 60.2 mA per rail at TT on the workload (42.2 mW). Of that, 36.6 mA come from the macros as sign-off counts them (below). With the requirements' 8.4 mW for the seven macros in place of 25.6 mW, an instance draws about 36 mA per rail. At SS it draws 62.3 mA (30.8 mW of cells and the same 8.4 mW added to the macros, at 0.63 V).

Power
-----

One instance takes 42.2 mW at TT on the bench's workload. Eight instances that all run that workload take 337 mW. The seven macros take 25.6 mW of each instance's 42.2 mW: 17.2 mW from their typical Liberty and 8.4 mW that the sign-off configuration adds per macro (1.5 mW for each register file, 0.8 mW for each RAM). The requirements give those 8.4 mW alone as the macros' power for IR analysis, so the figure overstates the memories by about 17 mW, and the drop above with them. The macros have typical views only, so their share, and with it the total, is an estimate. Leakage is 0.95 mW of the total at TT.

Scan
----

The block has 16 chains of 5,574 registers in all (5,573 before release 1.5). In scan shift the top drives ``scan_mode`` and ``scan_en`` high and runs ``scan_clk`` on the ``clk_fast`` pin at 100 MHz (10 ns). The dividers pass the root, and the ``clk_cap`` registers take it through the block's clock mux. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and its registers are ordered by clock leaf after the clock tree is built. The scan flops have only an inverting output, so a bit is inverted at every stage, and ``dogfish_beq_chains.txt`` gives the polarity of each register and of each chain's output.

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
   * - 1 (334 and not inverted before release 1.5)
     - 335
     - the synchronous clocks
     - yes
   * - 6, 11
     - 334 each
     - the synchronous clocks
     - no
   * - 2 to 5, 7 to 10, 12 to 15
     - 335 each
     - the synchronous clocks
     - yes

The longest chain sets the shift length at 551 clocks. All 32 scan pins are on the south edge in R0.

Burst spacing
-------------

The engine acquires one burst at a time. A burst that arrives while the engine is busy waits in the second bank. The figures below come from the bench's workload run.

- A burst that finds the engine idle ends 4.00 us after the last beat of its preamble.
- The engine's service time per burst of eight passes, 3.99 us (2118 clk_half cycles), is the minimum sustained spacing between the ends of two preambles. Bursts that keep to it each end within 4.5 us.
- A pair of bursts that starts with the engine idle may come as close as 3.49 us (1854 cycles). The second burst then ends later by the difference, so only the first pair after an idle engine may use the closer bound. A third burst must again keep the sustained spacing from the second.
- A preamble that finds both banks full is dropped and counted. Closer bursts are queued and late, never lost, while a bank is free.

Crossings
---------

``make handoff`` writes the crossing report of requirements item 9 into ``crossings/``, at SS and FF on the sign-off parasitics of each corner:

- ``paths_slow.tsv`` and ``paths_fast.tsv``, every path between clk_fast, clk_half and clk_quarter with its slack and the reason of any exception
- ``skew_slow.tsv`` and ``skew_fast.tsv``, the skew at the registers and clock-gate enables of those paths
- ``slow.log`` and ``fast.log``, with each corner's verdict
- ``crossings.rst``, a table of them by clock pair and corner, which ``make crossings-doc`` also writes into the documents

No timing exception applies to a path between the synchronous clocks. The clock-gate enables of crossing paths are registered in the gate's own clock, and no crossing path ends at a gate. The report passes at SS and FF, with 6,986 crossing checks timed at each corner and none cut. Skew is the capture register's clock latency less the launch register's. The largest skew in magnitude at the crossing registers stays within the 80 ps limit:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst register skew (ps)
     - Launch, capture
   * - SS
     - 41.7
     - clk_quarter, clk_half
   * - FF
     - 24.0
     - clk_quarter, clk_fast

A release layout must pass at both corners.

Top trial
---------

``make top-trial`` tries the views as a top owner would, with a PLL in every keep-out and the top's wires, and times the same top flat. It generates a netlist of eight instances and eight PLL placeholders, in which each instance's ``clk_fast`` is wired to its own PLL's clock output and every other pin has a top port of its own. The placeholder (``tests/cases/pll_placeholder``) is a 35.044 um square, the keep-out less 2 um, obstructed on M1 to M9, with its clock output on M4 on its west edge 1 um from its south edge, and a Liberty cell with that pin and no arcs. It is named as a placeholder and carries no figure of a real PLL.

The router places the instances in one row in a die of 1660.0 x 182.3 um, with 20 um channels, in the orientations R0, MY, MX, R180, R0, MY, MX, R180, so that neighbours face each other mirrored and every edge of an instance faces the die's edge or a channel that runs to it. Each PLL is placed, fixed, in its instance's keep-out in the instance's orientation, flush with the block's outline and 2 um from the keep-out's inner edges, so that its clock output faces ``clk_fast``. The trial fails on any overlap of a PLL with an obstruction or pin shape of any block on any layer, on an instance whose ``clk_fast`` is not on its own PLL's output alone, and on a global route that overflows. It places the 4,336 top ports on the die's edges nearest their pins and routes the top's wires, the PLLs' clock wires among them, globally on M2 to M7. The wires' parasitics are the router's estimate from that route, with the platform's resistance and capacitance per layer. In two rows of four (release 1.3), the wires from the edges that faced the channel between the rows had to cross the other row, and the route overflowed.

On the release 1.4 database the eight PLLs overlapped no block shape, the route did not overflow, and each PLL's wire to ``clk_fast`` was 8.55 to 9.69 um long (the router's global route length, which counts one gcell per wire): 8.55 to 9.12 um in R0 and MY, 9.12 to 9.69 um in MX and R180. The bad cases fail, as they must: release 1.3's abstract, which obstructed the keep-out (80 overlaps), a netlist that drives each ``clk_fast`` from the next instance's PLL, and a route with a twentieth of each layer's tracks.

The top is then timed in both modes at SS and FF, each mode and corner in a session of its own, twice:

- through the views: the placed top with the abstract, the view of that mode and corner for every instance, the placeholders, and the top's wires;
- flat: the top netlist with each instance's routed netlist (``dogfish_beq.v``), each instance's sign-off parasitics of that corner under ``read_spef -path``, and the nets that cross an instance's edge as one net with the top's wire. The timer takes a crossing net's parasitics from its top-level net alone, so ``scripts/top_trial_spef.py`` joins the top's wire and the block's wire behind each pin into one network under the top net's name.

Both sessions use the block's budgets on the top ports, with the budgets' reference latency added as in "Timing at the boundary", the block's drivers and loads, one clk_fast on the eight PLL outputs (in shift mode scan_clk, which the top brings through the PLL's bypass to the same pin), an asynchronous clk_cap for each instance, and the rule for on-chip variation above on the whole top, its wires included. The PLL's output is an ideal source, since the placeholder has no drive of its own. A port whose slack through the views is more than 3 ps above its flat slack fails. The check fails, as it must, when the top is timed at SS through the FF view.

We ran it on the views, netlist and parasitics of the release 1.4 run. Each flat session read the eight netlists, about 430,000 cells, with their parasitics in 3.5 to 3.9 s and timed them in 1.9 to 2.2 s, in 1.5 GB. A session through the views took under half a second and 84 MB. All run in the router on four threads.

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
     - 74.3 / 74.2
     - 159.7 / 159.7
     - -0.0 / 0.0
   * - north output
     - functional, SS
     - 8
     - 257.4 / 256.5
     - 143.3 / 143.4
     - -0.6 / 0.4
   * - east outputs
     - functional, SS
     - 1448
     - 174.4 / 172.4
     - 132.7 / 132.7
     - -0.2 / 1.6
   * - west inputs
     - functional, SS
     - 2064
     - 262.8 / 262.7
     - 117.9 / 117.9
     - 0.0 / 0.1
   * - resets
     - functional, SS
     - 16
     - 51.9 / 51.9
     - 138.2 / 138.2
     - -0.0 / 0.0
   * - scan inputs
     - functional, SS
     - 128
     - 309.9 / 309.8
     - 126.0 / 126.1
     - -0.0 / 0.1
   * - scan outputs
     - functional, SS
     - 128
     - 324.4 / 324.2
     - 140.0 / 139.9
     - -0.1 / 0.2
   * - north inputs
     - functional, FF
     - 296
     - 264.7 / 264.6
     - 62.1 / 62.1
     - -0.0 / 0.1
   * - north output
     - functional, FF
     - 8
     - 351.6 / 350.9
     - 69.8 / 70.0
     - -0.5 / 0.3
   * - east outputs
     - functional, FF
     - 1448
     - 352.9 / 352.6
     - 64.0 / 64.2
     - 0.5 / 0.6
   * - west inputs
     - functional, FF
     - 2064
     - 458.8 / 458.9
     - 45.2 / 45.2
     - 0.1 / 0.1
   * - resets
     - functional, FF
     - 16
     - 319.5 / 319.4
     - 62.7 / 62.7
     - -0.0 / 0.0
   * - scan inputs
     - functional, FF
     - 128
     - 472.6 / 472.6
     - 48.8 / 48.8
     - -0.0 / 0.1
   * - scan outputs
     - functional, FF
     - 128
     - 481.6 / 481.2
     - 58.5 / 58.4
     - -0.1 / 0.4
   * - north inputs
     - shift, SS
     - 296
     - 6334.4 / 6334.4
     - 156.6 / 156.7
     - -0.0 / 0.0
   * - north output
     - shift, SS
     - 8
     - 6511.4 / 6510.5
     - 146.4 / 146.4
     - -0.6 / 0.4
   * - east outputs
     - shift, SS
     - 1448
     - 6333.4 / 6331.4
     - 135.8 / 135.8
     - -0.2 / 1.6
   * - west inputs
     - shift, SS
     - 2064
     - 6266.6 / 6266.6
     - 122.8 / 122.8
     - 0.1 / 0.1
   * - resets
     - shift, SS
     - 16
     - 6062.8 / 6062.8
     - 135.1 / 135.1
     - -0.0 / 0.0
   * - scan inputs
     - shift, SS
     - 128
     - 6382.3 / 6382.3
     - 148.5 / 148.5
     - -0.0 / 0.1
   * - scan outputs
     - shift, SS
     - 128
     - 6390.8 / 6390.6
     - 143.1 / 143.0
     - -0.1 / 0.1
   * - north inputs
     - shift, FF
     - 296
     - 6523.8 / 6523.8
     - 59.3 / 59.4
     - -0.0 / 0.1
   * - north output
     - shift, FF
     - 8
     - 6606.6 / 6605.9
     - 72.5 / 72.8
     - -0.5 / 0.3
   * - east outputs
     - shift, FF
     - 1448
     - 6512.8 / 6512.6
     - 66.8 / 66.9
     - 0.5 / 0.6
   * - west inputs
     - shift, FF
     - 2064
     - 6474.1 / 6474.1
     - 47.2 / 47.3
     - 0.1 / 0.1
   * - resets
     - shift, FF
     - 16
     - 6378.0 / 6378.1
     - 59.9 / 59.9
     - -0.0 / 0.0
   * - scan inputs
     - shift, FF
     - 128
     - 6544.2 / 6544.1
     - 59.5 / 59.5
     - -0.0 / 0.1
   * - scan outputs
     - shift, FF
     - 128
     - 6549.0 / 6548.5
     - 61.2 / 61.2
     - -0.1 / 0.3

Every port of every instance through the views is within 1.6 ps of its flat slack, or pessimistic: 32,704 slacks in the four runs, the largest optimism at the east outputs' hold at SS (u_port1). No slack is negative in either session: the worst is 51.9 ps in setup (the resets, functional mode at SS) and 45.2 ps in hold (the west inputs, functional mode at FF), both the same flat and through the views. Against the single instance of "Timing at the boundary" the top costs setup at every input, up to 74 ps at the west inputs and 35 ps at the north inputs and resets in functional mode at SS, and 25 ps at the east outputs. Each top port's budget driver drives an unbuffered wire from the die's edge, and the clock now reaches ``clk_fast`` from the PLL beside it, earlier than from the block's own budget driver.

A first trial on the final route's views tied the eight clk_fast pins to one top port, and so did rst_n, scan_en and scan_mode, each with the block's single driver. The clock then reached the instances late, and at SS hold fell to -79.4 ps at the north inputs. The netlist gives every pin its own port, and since release 1.4 each ``clk_fast`` its own PLL.

The trial leaves out the top's clock tree, buffers and grid: each top port is driven by the block's budget driver, straight into the top's wire, and each PLL output is an ideal source. The wires are global routes, with the router's estimate of their parasitics, the same in both sessions.
