First synthesis of the full RTL
===============================

The full RTL was synthesized at SS (LVT and RVT) with the flow constraints at
TAPS = 7, and again at 5 and 9, to choose TAPS. The clock mux pin in the flow
constraints was corrected in a private copy for these runs (see
`first_placement <first_placement.rst>`_); with the committed file the counts
differ by 3% because clk_cap paths are then timed against clk_fast.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Area (um2, cells)
     - Placed cells
   * - 5
     - 37,959
     - 4,710
     -
     - about 42,100 (estimate)
   * - 7
     - 46,734
     - 5,535
     - 6,212
     - 51,882 (measured)
   * - 9
     - 55,712
     - 6,274
     - 7,404
     - about 61,900 (estimate)

Placement adds 11% at TAPS = 7 (513 port buffers, tie cells and repair
buffers), and the estimates for 5 and 9 scale the same way. TAPS = 7 comes
nearest 50,000 placed cells (fill, tap and decap cells aside), so it is fixed
there, and the outline is derived from the netlist at that value.

Every register is a DFFHQN or DFFLQN, so the scan swap finds a twin for each
of the 5,535. Synthesis estimates every clock as met; the latest path runs in
the tap update, from a delayed sign register into an accumulator.
