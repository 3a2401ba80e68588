Dogfish-BEQ integration notes
=============================

Dogfish-BEQ is one flat hard block, ``dogfish_beq``, placed eight times in the OLT DSP, once per PON port. Every instance uses the same views. The instances share nothing but the clock root, the resets and the supply, so each can be placed and timed on its own.

Figures in these notes come from the release 1.3 run at commit ``3e66285``, whose DEF has sha256 ``e5a0219041c4``, unless a figure names another run. A few figures come from earlier layouts, release 1.2 (DEF sha256 ``fb936755aa1a``), the release 1.1 closure run (DEF sha256 ``37474722cbaf``) and the final route (DEF sha256 ``d62f4460f0ca``), and say so.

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

The block's budgets assume that each clock pin is driven by ``BUFx4_ASAP7_75t_R`` and each input by ``BUFx2_ASAP7_75t_R``. The clk_fast pin loads its driver with 10.3 fF at SS (12.0 fF at FF), and clk_cap with 0.8 fF (0.9 fF); every other pin with at most a few fF, since its cells stand within 10 um (see "Timing at the boundary"). Each instance's clk_fast pin therefore needs a driver of its own (see "Top trial").

Clock latency inside the block, from the pin to the registers, as the functional views give it (rising edge, 0 ps slew at the pin):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Latest (ps)
   * - clk_fast
     - SS
     - 178.8
     - 243.4
   * - clk_fast
     - FF
     - 113.7
     - 147.1
   * - clk_cap
     - SS
     - 143.9
     - 166.3
   * - clk_cap
     - FF
     - 80.7
     - 94.2

The port budgets count from the mean clock arrival at the registers of the port's clock, so a top register that talks to the block meets its budget when it is clocked near that arrival, not near the pin. In the clock report of the release 1.3 run the mean arrival at the clk_fast registers is 236.5 ps at SS, 177.8 ps at TT and 145.9 ps at FF, and at the clk_cap registers 161.0, 114.9 and 89.5 ps.

``rst_n`` and ``cap_rst_n`` are sampled by port logic directly, so that ``mac_ready`` and the capture port are off from the next edge. The top must therefore deliver both as inputs timed to their own clock, within 30% of its period. Their release is synchronized inside the block. Each reset must stay low for at least 16 cycles of its own clock (15.1 ns for ``rst_n``, 20.5 ns for ``cap_rst_n``), with both clocks running, because each reset also reaches the other side of the burst buffer through a synchronizer.

Timing at the boundary
----------------------

On-chip variation takes one rule at the top: derate every cell delay and every net delay by the block's 0.95 early and 1.05 late, the instances' own delay arcs included, and no check arc. A top that derates its whole design by these figures (``set_timing_derate -early -cell_delay 0.95``, ``-late -cell_delay 1.05``, and the same with ``-net_delay``) needs nothing more; one that uses other figures sets these on the instances. The views' setup and hold checks already carry the block's variation, the 10% of the memories included, so ``-cell_check`` must stay at 1.0 on them. Their delay arcs, clock to output, are nominal: a Liberty arc holds one table for early and late, and the timer did not apply a derate group written into a view (runs, views 1.3). Without the derate the outputs read 19 to 31 ps optimistic at SS on the final route's views.

Every cell on the net of a data port, input or output, stands within 10 um of its pin (``make port-cells``), so the wire behind each pin is short and the views' pin capacitances are those of one or two cells' pins and a few microns of wire. Where a pin's first cell stood 72 um away, as at ``scan_in[6]`` in release 1.2, the view stood for that wire by one capacitance at the pin, the top's driver was timed into it, and the view read hold 4.3 ps better than flat timing. On a first layout of this release, an output whose buffer stood 170 um from the pin read hold 4.1 ps better through the views than flat once the top's wire hung on it (DEF sha256 ``69de4bc10f77``, trial of eight instances). The clock inputs keep the cells of the clock tree, which stand 12.8 um from clk_fast's pin.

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
     - 107.8 / 108.5
     - 116.5 / 117.4
     - 1.0 / 1.0
     - setup 78.0 / 77.3, hold 91.4 / 90.5
   * - north output
     - functional, SS
     - 243.6 / 243.9
     - 155.5 / 156.2
     - 0.3 / 0.8
     - clock-to-output 456.4 / 456.1 max, 379.3 / 380.1 min
   * - east outputs
     - functional, SS
     - 204.3 / 204.4
     - 138.6 / 139.6
     - 0.6 / 1.2
     - clock-to-output 590.7 / 590.6 max, 362.4 / 363.4 min
   * - west inputs
     - functional, SS
     - 331.2 / 331.5
     - 129.0 / 129.7
     - 0.4 / 0.8
     - setup 154.3 / 154.0, hold 8.9 / 8.2
   * - resets
     - functional, SS
     - 99.0 / 100.0
     - 96.9 / 97.7
     - 1.0 / 0.8
     - setup 371.1 / 370.9, hold 111.0 / 110.2
   * - scan inputs
     - functional, SS
     - 320.7 / 321.7
     - 118.1 / 118.8
     - 1.1 / 0.9
     - setup 140.4 / 140.1, hold 89.8 / 89.0
   * - scan outputs
     - functional, SS
     - 287.7 / 287.9
     - 150.6 / 151.6
     - 0.6 / 1.0
     - clock-to-output 600.0 / 599.8 max, 374.5 / 375.5 min
   * - north inputs
     - functional, FF
     - 279.3 / 279.8
     - 45.8 / 45.9
     - 0.7 / 0.1
     - setup 6.3 / 5.8, hold 80.6 / 80.5
   * - north output
     - functional, FF
     - 350.0 / 349.8
     - 73.0 / 73.5
     - -0.3 / 0.6
     - clock-to-output 250.3 / 250.5 max, 215.5 / 216.0 min
   * - east outputs
     - functional, FF
     - 382.2 / 381.9
     - 63.7 / 64.2
     - -0.2 / 0.8
     - clock-to-output 313.0 / 313.4 max, 206.1 / 206.7 min
   * - west inputs
     - functional, FF
     - 507.7 / 507.8
     - 53.6 / 54.0
     - 0.1 / 0.4
     - setup 56.5 / 56.4, hold 20.1 / 19.7
   * - resets
     - functional, FF
     - 329.0 / 329.6
     - 51.8 / 51.7
     - 0.6 / 0.3
     - setup 174.4 / 178.6, hold 74.7 / 74.7
   * - scan inputs
     - functional, FF
     - 483.8 / 484.5
     - 46.7 / 46.7
     - 0.8 / 0.3
     - setup 49.9 / 49.9, hold 79.8 / 79.8
   * - scan outputs
     - functional, FF
     - 473.1 / 472.7
     - 61.3 / 62.0
     - 0.0 / 0.7
     - clock-to-output 314.9 / 315.2 max, 203.8 / 204.4 min
   * - north inputs
     - shift, SS
     - 6368.4 / 6369.1
     - 113.4 / 114.3
     - 1.0 / 1.0
     - setup 78.1 / 77.3, hold 91.4 / 90.5
   * - north output
     - shift, SS
     - 6497.2 / 6497.4
     - 158.6 / 159.3
     - 0.3 / 0.8
     - clock-to-output 456.4 / 456.1 max, 379.3 / 380.1 min
   * - east outputs
     - shift, SS
     - 6362.9 / 6363.0
     - 141.7 / 142.7
     - 0.6 / 1.2
     - clock-to-output 590.7 / 590.6 max, 362.4 / 363.4 min
   * - west inputs
     - shift, SS
     - 6387.4 / 6388.4
     - 82.2 / 83.5
     - 1.2 / 1.4
     - setup 59.1 / 58.0, hold 122.6 / 121.2
   * - resets
     - shift, SS
     - 6170.6 / 6171.5
     - 93.8 / 94.6
     - 1.0 / 1.1
     - setup 275.8 / 274.9, hold 111.0 / 110.2
   * - scan inputs
     - shift, SS
     - 6393.6 / 6394.6
     - 115.0 / 115.8
     - 1.1 / 1.1
     - setup 52.8 / 51.8, hold 89.8 / 89.0
   * - scan outputs
     - shift, SS
     - 6301.4 / 6301.9
     - 153.7 / 154.7
     - 0.6 / 1.0
     - clock-to-output 652.2 / 651.7 max, 374.5 / 375.5 min
   * - north inputs
     - shift, FF
     - 6538.7 / 6539.3
     - 43.0 / 43.1
     - 0.7 / 0.1
     - setup 6.3 / 5.8, hold 80.6 / 80.5
   * - north output
     - shift, FF
     - 6604.7 / 6604.4
     - 75.8 / 76.4
     - -0.3 / 0.6
     - clock-to-output 250.3 / 250.6 max, 215.5 / 216.0 min
   * - east outputs
     - shift, FF
     - 6541.9 / 6541.5
     - 66.5 / 67.1
     - -0.1 / 0.8
     - clock-to-output 313.0 / 313.4 max, 206.1 / 206.7 min
   * - west inputs
     - shift, FF
     - 6551.7 / 6552.3
     - 29.9 / 30.3
     - 0.7 / 0.5
     - setup -6.6 / -7.3, hold 93.8 / 93.3
   * - resets
     - shift, FF
     - 6400.9 / 6401.4
     - 47.1 / 47.4
     - 0.5 / 0.3
     - setup 144.2 / 143.7, hold 76.6 / 76.3
   * - scan inputs
     - shift, FF
     - 6555.7 / 6556.4
     - 43.9 / 43.8
     - 0.8 / 0.3
     - setup -10.7 / -11.4, hold 79.8 / 79.8
   * - scan outputs
     - shift, FF
     - 6515.0 / 6514.6
     - 64.2 / 64.8
     - -0.1 / 0.7
     - clock-to-output 340.0 / 340.4 max, 203.8 / 204.4 min

Every port is within 1.4 ps of flat timing or pessimistic, in both modes and at both corners. The largest figures are the west inputs' hold and setup in shift mode at SS (1.4 and 1.2 ps). In release 1.2's views, compared the same way, ``scan_in[6]`` and ``scan_in[12]`` read hold 4.3 ps optimistic at SS and 3.5 ps at FF in both modes, and three west inputs 3.2 ps in shift at SS; the run records (Releases, Release 1.3) give the table of both releases. About 1.3 ps of what remains at each input comes from the clock pin: its first cells stand 12.8 um from it, and the view's clock pin, like its inputs, is one capacitance.

The scan inputs' paths in functional mode are false (scan_en is held low), but the scan flops' checks carry no condition on scan_en, so flat timing and the views both time them; they are compared like every other port.

In shift mode the flat session reads the sequential cells with the clock gates' conditional arcs taken out. With scan_en held high the timer passes no clock edge through those arcs and would leave the registers behind the gates untimed; with the arcs as the kit gives them, the search from ``scan_mode``, held by case analysis, had not ended when the session's 15-minute time-out stopped it. Without them it ends at once and finds no path, and every port is timed.

The check fails, as it must, on a bad view written with the block's on-chip variation taken out, so that its checks are nominal. The north inputs then read 26.2 ps optimistic in setup and 22.8 ps in hold at SS. The views of release 1.2's layout, on its own sign-off parasitics, fail the check at 11 ports (runs, views 1.3).

Floorplan and supply
--------------------

Signals use M1 to M7. M8 and M9 carry the supply mesh, fed from the block's M9 pins: 17 straps of each rail, 1.6 um wide and 10.8 um apart, four of them shortened beside the keep-out. The static drop limit of 2% per rail is shared between the levels, because their drops add. The block keeps its own static drop at 1.0% per rail or less. On the release 1.3 layout it is 0.55% on VDD (3.86 mV of 0.7 V) and 0.52% on VSS (3.63 mV), at TT on the workload as sign-off measures it. At SS (0.63 V, 100 C), on the same workload with the instance power of that corner, the project's own solution of the grid gives 0.58% on VDD (3.63 mV of 0.63 V) and 0.54% on VSS (3.42 mV) (``make ir-ss``). The top's grid may therefore drop 1.45% on VDD (10.1 mV) and 1.48% on VSS (10.4 mV) at TT, and 1.42% (9.0 mV) and 1.46% (9.2 mV) at SS, at each instance's M9 pins, and at least 1.0% with any layout that keeps to the block's share.

The block's figure holds each M9 strap at the supply along its length. The top's grid must reach every M9 strap at points no more than about 35 um apart, and that drop is part of the top's share. Fed only at the block's edge, a strap would drop about 16 mV in its own middle.

Each instance draws 61.0 mA per rail at TT on the workload (42.7 mW). Of that, 36.6 mA come from the macros as sign-off counts them (below). With the requirements' 8.4 mW for the seven macros in place of 25.6 mW, an instance draws about 36 mA per rail. At SS it draws 63.7 mA (31.7 mW of cells and the same 8.4 mW added to the macros, at 0.63 V).

Power
-----

One instance takes 42.7 mW at TT on the bench's workload. Eight instances that all run that workload take 341 mW. The seven macros take 25.6 mW of each instance's 42.7 mW: 17.2 mW from their typical Liberty and 8.4 mW that the sign-off configuration adds per macro (1.5 mW for each register file, 0.8 mW for each RAM). The requirements give those 8.4 mW alone as the macros' power for IR analysis, so the figure overstates the memories by about 17 mW, and the drop above with them. The macros have typical views only, so their share, and with it the total, is an estimate. Leakage is 0.98 mW of the total at TT.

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
     - 41.2
     - clk_quarter, clk_half
   * - FF
     - 23.2
     - clk_quarter, clk_fast

A release layout must pass at both corners.

Top trial
---------

``make top-trial`` tries the views as a top owner would, with the top's wires, and times the same top flat. It generates a netlist of eight instances, in which every pin of every instance has a top port of its own, and reads it into the router with the abstract, the technology and cell LEFs and both functional views. The router places the instances in one row in a die of 1660.0 x 182.3 um, with 20 um channels, in the orientations R0, MY, MX, R180, R0, MY, MX, R180, so that neighbours face each other mirrored and every edge of an instance faces the die's edge or a channel that runs to it. It places the 4,344 top ports on the die's edges nearest their pins and routes the top's wires globally in the channels on M2 to M7, without overflow; the wires' parasitics are its estimate from that route, with the platform's resistance and capacitance per layer. In two rows of four, the wires from the edges that faced the channel between the rows had to cross the other row, where only M9 is open and the keep-out cuts it, and the route overflowed.

The top is then timed in both modes at SS and FF, each mode and corner in a session of its own, twice:

- through the views: the placed top with the abstract, the view of that mode and corner for every instance, and the top's wires;
- flat: the top netlist with each instance's routed netlist (``dogfish_beq.v``), each instance's sign-off parasitics of that corner under ``read_spef -path``, and the nets that cross an instance's edge as one net with the top's wire. The timer takes a crossing net's parasitics from its top-level net alone, so ``scripts/top_trial_spef.py`` joins the top's wire and the block's wire behind each pin into one network under the top net's name.

Both sessions use the block's budgets on the top ports, with the budgets' reference latency added as in "Timing at the boundary", the block's drivers and loads, one clk_fast (or scan_clk) on the eight clock ports, an asynchronous clk_cap for each instance, and the rule for on-chip variation above on the whole top, its wires included. A port whose slack through the views is more than 3 ps above its flat slack fails. The check fails, as it must, when the top is timed at SS through the FF view.

We ran it on the views, netlist and parasitics of the release 1.3 run. Each flat session read the eight netlists, about 430,000 cells, with their parasitics in 3.7 to 5.1 s and timed them in 2.2 to 2.9 s, in 1.5 GB; on a copy of the same layout, one instance took 0.4 GB and two 0.6 GB. A session through the views took under half a second and 84 MB. All run in the router on four threads.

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
     - 101.1 / 101.3
     - 121.5 / 121.1
     - 0.2 / -0.4
   * - north output
     - functional, SS
     - 8
     - 222.6 / 221.3
     - 171.2 / 171.4
     - -1.1 / 0.6
   * - east outputs
     - functional, SS
     - 1448
     - 137.3 / 135.0
     - 159.6 / 160.1
     - -0.6 / 1.8
   * - west inputs
     - functional, SS
     - 2064
     - 249.6 / 249.7
     - 119.5 / 119.5
     - 0.1 / 0.1
   * - resets
     - functional, SS
     - 16
     - 94.1 / 94.4
     - 98.1 / 97.6
     - 0.2 / 0.0
   * - scan inputs
     - functional, SS
     - 128
     - 314.3 / 314.5
     - 122.2 / 121.8
     - 0.2 / 0.0
   * - scan outputs
     - functional, SS
     - 128
     - 270.0 / 268.9
     - 164.7 / 164.9
     - -0.2 / 0.5
   * - north inputs
     - functional, FF
     - 296
     - 276.6 / 276.9
     - 46.0 / 45.5
     - 0.4 / -0.5
   * - north output
     - functional, FF
     - 8
     - 337.8 / 336.5
     - 82.0 / 82.7
     - -1.2 / 0.7
   * - east outputs
     - functional, FF
     - 1448
     - 340.9 / 339.9
     - 76.2 / 76.8
     - -0.3 / 1.1
   * - west inputs
     - functional, FF
     - 2064
     - 449.8 / 449.9
     - 46.5 / 46.5
     - 0.1 / 0.1
   * - resets
     - functional, FF
     - 16
     - 327.1 / 327.4
     - 50.4 / 49.8
     - 0.3 / 0.0
   * - scan inputs
     - functional, FF
     - 128
     - 480.6 / 480.9
     - 47.3 / 46.8
     - 0.3 / 0.0
   * - scan outputs
     - functional, FF
     - 128
     - 462.3 / 461.0
     - 69.4 / 69.8
     - -0.1 / 0.8
   * - north inputs
     - shift, SS
     - 296
     - 6361.6 / 6361.9
     - 118.4 / 118.0
     - 0.2 / -0.4
   * - north output
     - shift, SS
     - 8
     - 6476.2 / 6474.8
     - 174.2 / 174.5
     - -1.1 / 0.7
   * - east outputs
     - shift, SS
     - 1448
     - 6295.9 / 6293.6
     - 162.7 / 163.2
     - -0.6 / 1.8
   * - west inputs
     - shift, SS
     - 2064
     - 6287.2 / 6287.4
     - 90.1 / 89.8
     - 0.3 / -0.3
   * - resets
     - shift, SS
     - 16
     - 6061.2 / 6061.5
     - 95.0 / 94.5
     - 0.2 / -0.3
   * - scan inputs
     - shift, SS
     - 128
     - 6387.2 / 6387.4
     - 119.1 / 118.7
     - 0.2 / -0.3
   * - scan outputs
     - shift, SS
     - 128
     - 6285.2 / 6283.9
     - 167.8 / 168.1
     - -0.6 / 0.5
   * - north inputs
     - shift, FF
     - 296
     - 6536.0 / 6536.4
     - 43.2 / 42.6
     - 0.4 / -0.5
   * - north output
     - shift, FF
     - 8
     - 6592.5 / 6591.1
     - 84.8 / 85.5
     - -1.2 / 0.7
   * - east outputs
     - shift, FF
     - 1448
     - 6500.6 / 6499.5
     - 79.0 / 79.7
     - -0.3 / 1.1
   * - west inputs
     - shift, FF
     - 2064
     - 6485.4 / 6485.8
     - 32.1 / 31.6
     - 0.4 / -0.4
   * - resets
     - shift, FF
     - 16
     - 6370.1 / 6370.4
     - 47.6 / 47.0
     - 0.3 / -0.5
   * - scan inputs
     - shift, FF
     - 128
     - 6553.2 / 6553.5
     - 44.5 / 43.9
     - 0.3 / -0.5
   * - scan outputs
     - shift, FF
     - 128
     - 6504.9 / 6503.6
     - 72.3 / 72.7
     - -0.8 / 0.8

Every port of every instance through the views is within 1.8 ps of its flat slack, or pessimistic: 32,704 slacks in the four runs, the largest optimism at the east outputs' hold at SS (u_port1). No slack is negative in either session: the worst is 94.1 ps in setup (the resets, flat, functional mode at SS) and 31.6 ps in hold (the west inputs, through the views, shift mode at FF). The top's wires cost setup against the single instance of "Timing at the boundary", up to 82 ps at the west inputs and 69 ps at the east outputs in functional mode at SS, because each top port's budget driver drives an unbuffered wire from the die's edge, of up to 25 fF.

A first trial on the final route's views tied the eight clk_fast pins to one top port, and so did rst_n, scan_en and scan_mode, each with the block's single driver. The clock then reached the instances late, and at SS hold fell to -79.4 ps at the north inputs. The netlist gives every pin its own port.

The trial leaves out the top's clock tree and buffers: each top port is driven by the block's budget driver, straight into the top's wire, and the clock ports are ideal sources with the block's driver. The wires are global routes, with the router's estimate of their parasitics, the same in both sessions.
