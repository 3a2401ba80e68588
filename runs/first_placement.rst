First placement of the full design
==================================

The full RTL at TAPS = 7 was taken through the floorplan, scan swap, first
global placement and stitch, pin placement, timing-driven global placement,
repair and detailed placement. The whole run took under a minute on 4 threads.

Flow check on the committed constraints
---------------------------------------

The flow checks failed on the committed flow constraints:

::

   [WARNING STA-0363] pin 'u_clocks.u_cap_mux.u_cell/A' not found.
   The cell has: A1 A2 B1 B2 Y.

The clock mux is an AO22x2 whose clk_fast input is B1, so the
``set_sense -stop_propagation`` in the flow constraints matches nothing.
clk_fast then reaches every clk_cap register, and the capture paths are timed
between clk_fast and clk_cap, which have no common period (1,434 clk_fast and
1,099 clk_cap endpoints failing, worst -632 ps). The runs below used a private copy with ``B1`` in place of ``A``;
the committed constraints were corrected afterwards.

Results with the corrected pin
------------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - clk_fast
     - +48.2
     - 0
     - ``u_fir.u_tree_real.gen_level[4].heap[36]``
   * - clk_half
     - +56.3
     - 0
     - ``u_update.gen_lane[0].acc_yy_imag[7]``
   * - clk_quarter
     - +114.0
     - 0
     - ``u_sequencer.result_header[18]`` (SE pin)
   * - clk_cap
     - +422.0
     - 0
     - ``u_capture.beat[5]``

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 185.706 x 142.830 um (1.300:1), keep-out 37.0 um square
   * - Starting utilization, core less keep-out
     - 53.16%
   * - Placed cells (taps aside)
     - 51,882, of which 4,455 SLVT (8.6%)
   * - Tap cells
     - 3,361
   * - Scan chains
     - chain 0: 551 clk_cap registers; chains 1 to 15: 332 or 333
   * - Global route at placement
     - 44 gcell edges over the adjusted capacity, all with free tracks
   * - Equivalence, placed netlist against the RTL
     - proved, scan_en held low

Found for the RTL
-----------------

- The three divider gates take ``scan_mode`` on their test enable, as the
  plan's clocks section says; every other gate takes ``scan_en``. The scan
  step leaves them and warns.

Not run
-------

Clock tree, routing, hold, extraction and sign-off timing are beyond this
stage. The timing above uses ideal clocks and rests on the typical-only macro
views, so figures on macro paths are estimates.
