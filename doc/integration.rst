Dogfish-BEQ integration notes
=============================

Dogfish-BEQ is one flat hard block, ``dogfish_beq``, placed eight times in the OLT DSP, once per PON port. Every instance uses the same views. The instances share nothing but the clock root, the resets and the supply, so each can be placed and timed on its own.

Figures in these notes come from the release 1.2 run at commit ``5ab30b0``, whose DEF has sha256 ``fb936755aa1a``, unless a figure names another run. A few figures come from earlier layouts, the release 1.1 closure run (DEF sha256 ``37474722cbaf``) and the final route (DEF sha256 ``d62f4460f0ca``), and say so.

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
     - ASAP7, the seven SRAM macros as empty cells under their own names, because the kit has no layout for them
   * - Abstract
     - ``dogfish_beq.lef``
     - signal pins on M4 (west and east) and M5 (north and south), supply pins on M9, M1 to M8 obstructed over the die and the keep-out on every layer, symmetry X and Y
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

Placement and orientation
-------------------------

The block is 185.004 um wide and 142.29 um high. The abstract allows R0, MX, MY and R180. It must not be turned by 90 degrees, because M4 pins and M5 pins would then lie across their layers' directions.

In R0 the PLL keep-out is the rectangle from (147.960, 0) to (185.004, 37.260) um in the block's own coordinates. It holds no cells, wires or straps of the block and is obstructed on every layer in the abstract, so the top keeps out of it too. No pin stands on its edges. ``clk_fast`` is on the south edge 2.9 um west of the keep-out.

Mirroring moves the keep-out and the pin edges with it. The layer of each pin stays the same.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Keep-out
     - clk_fast, rst_n, scan
     - MAC port
     - Capture port, clk_cap
     - Tap output
   * - R0
     - southeast
     - south
     - north
     - west
     - east
   * - MY
     - southwest
     - south
     - north
     - east
     - west
   * - MX
     - northeast
     - north
     - south
     - west
     - east
   * - R180
     - northwest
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

Each instance takes the pins below. ``clk_fast`` comes from the PLL pin on the south edge beside the keep-out. The block divides it into clk_half and clk_quarter, so the top sees only the root. ``clk_cap`` enters on the west edge from the receive chain of the instance's own PON port and is asynchronous to the root.

.. list-table::
   :header-rows: 1

   * - Pin
     - Source at the top
     - Shared by the eight instances
     - Edge (R0)
   * - ``clk_fast``
     - the root, one leaf of the top's tree per instance
     - yes, one clock
     - south
   * - ``clk_cap``
     - the receive chain of the instance's port
     - no
     - west
   * - ``rst_n``
     - the chip's reset, timed to clk_fast
     - may be
     - south
   * - ``cap_rst_n``
     - the port's capture reset, timed to clk_cap
     - no
     - west
   * - ``scan_mode``, ``scan_en``
     - the test controller
     - may be
     - south

The block's budgets assume that each clock pin is driven by ``BUFx4_ASAP7_75t_R`` and each input by ``BUFx2_ASAP7_75t_R``. The clk_fast pin loads its driver with 10.3 fF at SS (12.0 fF at FF), and clk_cap with 0.8 fF (0.9 fF). Each instance's clk_fast pin therefore needs a driver of its own (see "Top trial").

Clock latency inside the block, from the pin to the registers, as the functional views give it (rising edge, 0 ps slew at the pin):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Latest (ps)
   * - clk_fast
     - SS
     - 176.8
     - 243.4
   * - clk_fast
     - FF
     - 113.4
     - 146.7
   * - clk_cap
     - SS
     - 145.2
     - 169.7
   * - clk_cap
     - FF
     - 81.2
     - 95.4

The port budgets count from the mean clock arrival at the registers of the port's clock, so a top register that talks to the block meets its budget when it is clocked near that arrival, not near the pin. In the clock report of the release 1.2 run the mean arrival at the clk_fast registers is 237.4 ps at SS, 178.6 ps at TT and 146.6 ps at FF, and at the clk_cap registers 162.9, 116.1 and 90.4 ps.

``rst_n`` and ``cap_rst_n`` are sampled by port logic directly, so that ``mac_ready`` and the capture port are off from the next edge. The top must therefore deliver both as inputs timed to their own clock, within 30% of its period. Their release is synchronized inside the block. Each reset must stay low for at least 16 cycles of its own clock (15.1 ns for ``rst_n``, 20.5 ns for ``cap_rst_n``), with both clocks running, because each reset also reaches the other side of the burst buffer through a synchronizer.

Timing at the boundary
----------------------

The views carry the block's setup and hold checks with its own 5% on-chip variation, but their clock-to-output arcs are nominal. The top must therefore derate every instance's cell delays as the block does (``set_timing_derate -early -cell_delay 0.95`` and ``-late -cell_delay 1.05`` on the instances) and must not derate the check arcs. Without that derate the outputs of the final route's views read 19 to 31 ps optimistic at SS, in setup and in hold.

We compared each view with flat timing of the routed block on the same parasitics (``make check-views``). Both sides use the block's own clocks, drivers, loads and port budgets. The view is one instance in a netlist of its own, with the budgets' reference latency added to its input and output delays, and with the derate above. A port whose slack through the view exceeds its flat slack by more than 3 ps fails the check. The table gives the worst bit of each group. Setup is how long before the clock edge at the block's clock pin the data must reach the input pin, and hold how long after that edge it must stay. Clock-to-output counts from the same edge.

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
     - 108.3 / 109.0
     - 118.0 / 118.9
     - 1.0 / 0.9
     - setup 76.6 / 76.0, hold 90.7 / 89.8
   * - north output
     - functional, SS
     - 242.7 / 243.0
     - 156.4 / 157.1
     - 0.3 / 0.7
     - clock-to-output 458.3 / 458.0 max, 381.1 / 381.8 min
   * - east outputs
     - functional, SS
     - 221.3 / 221.8
     - 130.7 / 131.5
     - 1.1 / 1.1
     - clock-to-output 574.7 / 574.2 max, 355.4 / 356.2 min
   * - west inputs
     - functional, SS
     - 336.2 / 336.4
     - 124.2 / 125.4
     - 0.7 / 2.5
     - setup 147.1 / 146.8, hold 15.3 / 14.1
   * - resets
     - functional, SS
     - 85.7 / 86.6
     - 101.4 / 102.2
     - 0.9 / 1.2
     - setup 370.0 / 369.8, hold 107.3 / 106.5
   * - scan outputs
     - functional, SS
     - 320.4 / 320.9
     - 149.0 / 150.0
     - 1.3 / 1.0
     - clock-to-output 568.3 / 567.7 max, 373.7 / 374.7 min
   * - north inputs
     - functional, FF
     - 279.1 / 279.7
     - 47.5 / 47.6
     - 0.7 / 0.1
     - setup 5.7 / 5.1, hold 79.4 / 79.3
   * - north output
     - functional, FF
     - 350.1 / 349.8
     - 73.2 / 73.8
     - -0.3 / 0.6
     - clock-to-output 251.1 / 251.3 max, 216.2 / 216.8 min
   * - east outputs
     - functional, FF
     - 386.3 / 386.2
     - 60.2 / 60.9
     - 0.2 / 0.8
     - clock-to-output 309.8 / 309.9 max, 203.2 / 203.8 min
   * - west inputs
     - functional, FF
     - 510.3 / 510.1
     - 51.8 / 52.4
     - 0.1 / 1.7
     - setup 53.0 / 53.2, hold 22.7 / 22.2
   * - resets
     - functional, FF
     - 332.0 / 332.6
     - 49.0 / 49.0
     - 0.5 / 0.5
     - setup 174.0 / 174.0, hold 77.9 / 78.0
   * - scan outputs
     - functional, FF
     - 483.2 / 483.0
     - 60.5 / 61.2
     - 0.5 / 0.7
     - clock-to-output 305.6 / 305.8 max, 199.6 / 199.6 min
   * - scan inputs
     - shift, SS
     - 6417.6 / 6418.5
     - 94.2 / 97.2
     - 1.1 / 4.3
     - setup 28.9 / 28.0, hold 110.8 / 107.8
   * - scan outputs
     - shift, SS
     - 6377.0 / 6378.8
     - 152.7 / 153.7
     - 1.8 / 1.0
     - clock-to-output 576.5 / 574.7 max, 373.7 / 374.7 min
   * - scan inputs
     - shift, FF
     - 6559.2 / 6559.3
     - 46.1 / 46.8
     - 0.7 / 3.5
     - setup -13.8 / -13.9, hold 77.9 / 77.2
   * - scan outputs
     - shift, FF
     - 6549.0 / 6548.8
     - 63.5 / 64.1
     - 0.4 / 0.7
     - clock-to-output 305.6 / 305.8 max, 203.5 / 204.1 min

The functional views follow flat timing to within 1.3 ps in setup (the scan outputs at SS) and 2.5 ps in hold (the west inputs at SS).

The shift views follow flat timing to within 1.8 ps at the scan outputs, but read hold at the scan inputs up to 4.3 ps better than flat timing at SS (3.5 ps at FF). Only scan_in[6] and scan_in[12] go beyond the check's tolerance, at both corners, as in release 1.1 (5.3 ps there). We have not found the cause. We keep the 7 ps margin at the scan inputs, because it still covers these figures and the final route's views read up to 6.9 ps there. The top must therefore keep these hold margins on the views:

- 7 ps at every scan input in shift mode, which the check allows there.
- 3 ps, the check's tolerance, at every other input pin.

The scan inputs are left out of the functional comparison. Their setup and hold are timed flat only because the scan flops' checks carry no condition on scan_en, and in functional mode those paths are false. In this layout chains 1 to 15 start at a clk_fast register, and the functional views read every scan input within 1.2 ps of flat timing in setup. In the release 1.0 layout (the closure run at commit ``d42927d``, DEF sha256 ``223f56fabf1b``), where some chains started at a clk_half or clk_quarter register, the functional views read those chains' scan inputs up to 86 ps optimistic in setup (29 ps at clk_half, 86 ps at clk_quarter). No functional input reaches a register of those clocks today, but a layout where one does could show the same error, and the check would fail on it.

In shift mode only the scan ports are compared, on the shift views. The other ports hold still in shift, and in a first run on the final route the flat path search from one of the inputs after ``mac_data`` in the port order did not end within 8 minutes. The flat session reads the sequential cells with the clock gates' conditional arcs taken out, because with scan_en held high the timer passes no clock edge through them and leaves the registers behind the gates untimed.

The check fails, as it must, on a bad view written with the block's on-chip variation taken out, so that its checks are nominal. The north inputs then read 24.3 ps optimistic in setup and 20.4 ps in hold at SS. On the final route, a view written with the port drivers kept came out byte for byte the same as the real one, so the router's view writer does not count the clock port's driver into its arcs. The views are still written without the drivers.

Floorplan and supply
--------------------

Signals use M1 to M7. M8 and M9 carry the supply mesh, fed from the block's M9 pins: 17 straps of each rail, 1.6 um wide and 10.8 um apart, four of them shortened beside the keep-out. The static drop limit of 2% per rail is shared between the levels, because their drops add. The block keeps its own static drop at 1.0% per rail or less. On the release 1.2 layout it is 0.53% on VDD (3.70 mV of 0.7 V) and 0.50% on VSS (3.49 mV), at TT on the workload as sign-off measures it. The top's grid may therefore drop 1.47% on VDD (10.3 mV) and 1.50% on VSS (10.5 mV) at each instance's M9 pins, and at least 1.0% (7.0 mV) with any layout that keeps to the block's share.

The block's figure holds each M9 strap at the supply along its length. The top's grid must reach every M9 strap at points no more than about 35 um apart, and that drop is part of the top's share. Fed only at the block's edge, a strap would drop about 16 mV in its own middle.

Each instance draws 60.3 mA per rail at TT on the workload (42.2 mW). Of that, 36.6 mA come from the macros as sign-off counts them (below). With the requirements' 8.4 mW for the seven macros in place of 25.6 mW, an instance draws about 36 mA per rail.

Power
-----

One instance takes 42.2 mW at TT on the bench's workload. Eight instances that all run that workload take 338 mW. The seven macros take 25.6 mW of each instance's 42.2 mW: 17.2 mW from their typical Liberty and 8.4 mW that the sign-off configuration adds per macro (1.5 mW for each register file, 0.8 mW for each RAM). The requirements give those 8.4 mW alone as the macros' power for IR analysis, so the figure overstates the memories by about 17 mW, and the drop above with them. The macros have typical views only, so their share, and with it the total, is an estimate. Leakage is 0.95 mW of the total at TT.

Scan
----

The block has 16 chains of 5,573 registers in all. In scan shift the top drives ``scan_mode`` and ``scan_en`` high and runs ``scan_clk`` on the ``clk_fast`` pin at 100 MHz (10 ns). The dividers pass the root, and the ``clk_cap`` registers take it through the block's clock mux. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and its registers are ordered by clock leaf after the clock tree is built. The scan flops have only an inverting output, so a bit is inverted at every stage, and ``dogfish_beq_chains.txt`` gives the polarity of each register and of each chain's output.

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
   * - 1, 6, 11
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
     - 41.9
     - clk_quarter, clk_half
   * - FF
     - 22.9
     - clk_quarter, clk_fast

A release layout must pass at both corners.

Top trial
---------

``make top-trial`` tries the views as a top owner would. It generates a netlist of eight instances, in which every pin of every instance has a top port of its own, and reads it into the router with the abstract, the technology and cell LEFs and both functional views. The router places the instances in a die of 840.0 x 344.6 um, two rows of four with 20 um channels, in the orientations R0, MY, R0, MY below MX, R180, MX, R180. The timer then reads the placed DEF with the abstract and one view per session, and times every port of every instance with the block's budgets, one clk_fast on the eight clock ports, an asynchronous clk_cap per instance, and the cell derate above. Top wires are ideal.

We ran it on the views of the release 1.2 run.

.. list-table::
   :header-rows: 1

   * - Session
     - Read
     - Warnings
   * - Placement, in the router
     - technology LEF, RVT cell LEF (for the site), ``dogfish_beq.lef``, ``dogfish_beq_ss.lib`` then ``dogfish_beq_ff.lib``, the netlist of eight instances
     - STA-9719, the second view's cell is already in the first library, so its pins come from the first view and its delays from the last. IFP-0028, the trial's core corner snapped to the site grid.
   * - Timing at SS, in OpenROAD
     - INVBUF cells of SS for the port drivers, ``dogfish_beq_ss.lib``, the technology, cell and block LEFs, the placed DEF
     - none
   * - Timing at FF, in OpenROAD
     - the same with the FF files
     - none

STA-9719 is what a placer that reads both corners must give, and it does no harm there. The timer must read one view per corner, in a session or a scene of its own, or the fast view takes the slow view's delays. The abstract raised no warning, and the router placed every orientation without overlap, with the pin edges and keep-out as the table in "Placement and orientation" gives them.

All eight instances gave the same slacks, at both corners, and none is negative. They equal the view slacks of the single instance in "Timing at the boundary" to within 0.1 ps, the only differences being the setup slack at FF of the west inputs (510.0 ps here, 510.1 ps there) and of the resets (332.5 and 332.6 ps). The scan inputs are timed here in functional mode too, where their paths are false.

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - north inputs
     - 109.0 / 118.9
     - 279.7 / 47.6
   * - north output
     - 243.0 / 157.1
     - 349.8 / 73.8
   * - east outputs
     - 221.8 / 131.5
     - 386.2 / 60.9
   * - west inputs
     - 336.4 / 125.4
     - 510.0 / 52.4
   * - resets
     - 86.6 / 102.2
     - 332.5 / 49.0
   * - scan inputs, functional mode
     - 344.5 / 113.9
     - 490.4 / 49.8
   * - scan outputs, functional mode
     - 321.0 / 150.0
     - 483.0 / 61.2

A first trial on the final route's views tied the eight clk_fast pins to one top port, and so did rst_n, scan_en and scan_mode, each with the block's single driver. The clock then reached the instances late, and at SS hold fell to -79.4 ps at the north inputs, -52.5 ps at the resets and -75.8 ps at the scan inputs. The netlist now gives every pin its own port.

The trial leaves out the top's wires, tree and buffers, and it times the views only. Flat timing of the eight instances (their netlists with ``read_spef -path`` for each) was not run.
