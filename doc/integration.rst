Dogfish-BEQ integration notes
=============================

Dogfish-BEQ is one flat hard block, ``dogfish_beq``, placed eight times in the OLT DSP, once per PON port. Every instance uses the same views. The instances share nothing but the clock root, the resets and the supply, so each can be placed and timed on its own.

Views
-----

``make handoff`` writes the views into ``build/handoff/``.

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
     - signal pins on M4 (west and east) and M5 (north and south), supply pins on M9, M1 to M8 obstructed over the die and the keep-out on every layer
   * - Timing models
     - ``dogfish_beq_ss.lib``, ``dogfish_beq_ff.lib``
     - one corner a session, from the routed database, without the driving cells of the block's own constraints
   * - Netlist
     - ``dogfish_beq.v``
     - the routed netlist with scan stitched
   * - Parasitics
     - ``dogfish_beq.spef``
     - for flat timing at the top
   * - Constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
     - the block's own, by mode
   * - Pin order
     - ``dogfish_beq.pins``
     - edge, order, position and layer of every signal pin

Clocks and resets
-----------------

``clk_fast`` comes from the PLL pin on the south edge beside the keep-out. The block divides it into clk_half and clk_quarter, so the top sees only the root. ``clk_cap`` enters on the west edge from the receive chain and is asynchronous to the root.

``rst_n`` and ``cap_rst_n`` are sampled by port logic directly, so that ``mac_ready`` and the capture port are off from the next edge. The top must therefore deliver both as inputs timed to their own clock, within 30% of its period. Their release is synchronized inside the block.

In scan shift the top drives ``scan_mode`` and ``scan_en`` high and runs the root at 100 MHz. Chain 0 holds only the ``clk_cap`` registers, which shift on the root through the block's clock mux.

Floorplan and supply
--------------------

The PLL keep-out in the southeast corner holds no cells, wires or straps of the block, and no pin stands on its edges. Signals use M1 to M7. M8 and M9 carry the supply mesh, fed from the block's M9 pins. The static drop limit of 2% per rail is shared between the levels, because their drops add. The block uses the figure given in the README, and the rest is the top's.

Burst spacing
-------------

The engine acquires one burst at a time. A burst that arrives while the engine is busy waits in the second bank. The figures below come from the bench's workload run.

- A burst that finds the engine idle ends 4.00 us after the last beat of its preamble.
- The engine's service time per burst of eight passes, 3.99 us (2118 clk_half cycles), is the minimum sustained spacing between the ends of two preambles. Bursts that keep to it each end within 4.5 us.
- A pair of bursts that starts with the engine idle may come as close as 3.49 us (1854 cycles). The second burst then ends later by the difference, so only the first pair after an idle engine may use the closer bound. A third burst must again keep the sustained spacing from the second.
- A preamble that finds both banks full is dropped and counted. Closer bursts are queued and late, never lost, while a bank is free.
