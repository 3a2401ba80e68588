Second placement: synchronizer-aware stitch
===========================================

A crossings run of the sign-off on an earlier placement failed the bank
pointer, because scan chain 8 ended on ``u_replay.u_sync_write_bank.stage1``.
The stitch looked for first synchronizer stages only where a register of the
other domain drives D directly, but these stages have a synchronous reset, so
a gate stands between. The stitch now follows D back through up to three
gates, and the floorplan check holds every chain end to the same rule.

The same run broke chain 13 in the check: placement repair had put a
``CKINVDCx20`` on the chain, which the trace did not take for an inverter.
Both traces now pass clock buffers and inverters too, and the flow stops if
its own trace of a chain does not reach ``scan_out``.

The run also used the corrected flow constraints and cut the M7 power straps
to short pieces at the M6 to M8 junctions.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Second placement
   * - Synthesized cells
     - 46,734
     - 46,488
   * - Placed cells (taps aside)
     - 51,882
     - 51,301
   * - SLVT share
     - 8.6%
     - 6.6%
   * - Starting utilization
     - 53.16%
     - 53.03%
   * - WNS clk_fast (ps)
     - +48.2
     - -6.4
   * - WNS clk_half (ps)
     - +56.3
     - +102.1
   * - WNS clk_quarter (ps)
     - +114.0
     - +148.4
   * - WNS clk_cap (ps)
     - +422.0
     - +469.7
   * - Chains ending on a first stage
     - 1 (seen by the sign-off)
     - 0

The one failing endpoint is in the FIR compression tree
(``u_fir.u_tree_real.gen_level[4].heap[186]``), within 1% of the period and
before any timing repair; the stage has 860 ps of required time and uses
nearly all of it in both runs. Synthesis through equivalence and both checks
took under two minutes.
