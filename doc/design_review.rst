Dogfish-BEQ design review
=========================

The plan's review against the requirements, made before any design work, found the faults below. Each finding was worked through as a concrete failing case, and the plan was changed where the case held. A second reading of the plan and the requirements added the cases R1 to R6, a reading of the RTL change after freeze added C1 to C7, readings of the hold recovery and of the power grid added M1 to M8 and P1 to P8, and a reading of release 1.5's invalidate-all change added E1 to E12. The last column names the bench run (``+test=NAME``) or flow run that covers each row. Every run named here passes on the current design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - In constrained passes nothing wrote the yx and yy accumulators, and the FIR read the mirror lane's x taps. At the switch to free CMA, or in a burst that never switches, stale stored y taps were used and sent. At 45 degrees of rotation with PDL, free CMA could then lock both outputs onto one polarization.
     - high
     - Every constrained update also writes yy[TAPS-1-k] = conj(xx[k]) and yx[TAPS-1-k] = -conj(xy[k]). The FIR reads a lane's own four taps. The mirror is also applied at tap load, so the y filters start as the mirror of the stored x filters. Mode changes only at a pass boundary.
     - bench ``polarization`` (45 degrees, 3 dB PDL, stored y taps far from the mirror; a burst that never switches sends mirrored yx and yy)
   * - O2
     - A capture clock gate opened by the registered ``cap_valid`` opened one edge late, so bank address 0 got the last beat of the previous preamble.
     - high
     - The 258 capture port registers are never gated. Only the write stage behind them is.
     - bench ``first_onu`` (distinctive first beat checked through the replay), also in gate simulation
   * - O3
     - Nothing cleared the sample delay line, so the first outputs of a pass used samples of the previous burst.
     - medium
     - The delay line is cleared at burst start. The first (TAPS-1)/2 outputs of every pass update nothing and count in no MSE or phase sum. The model does the same.
     - bench ``back_to_back`` (the second burst equals the model run on it alone)
   * - O4
     - The FIR and error clock gates closed when reads stopped, so the last samples of a pass stayed in the pipeline and their updates landed in the next burst.
     - medium
     - Gates stay open while any valid sample is in flight, and every update of a pass lands before the next pass or the result.
     - bench ``back_to_back`` with gating active
   * - O5
     - The MSE that ends constrained mode had no phase-corrected decision, so a constant carrier phase held it above the threshold.
     - medium
     - The MSE monitor decides against the fourth-power phase reference in every pass. The phase index of a pass comes from the previous pass, so the MSE of pass 0 never decides a switch.
     - bench ``phase`` (carrier phases 0 and 30 degrees switch in the same pass)
   * - L1
     - A reset of one domain alone left the other side's pointer as it was, so stale banks were replayed or both banks looked full.
     - high
     - Each reset is synchronized into the other side, both pointer pairs return to zero together, and neither side uses the other's pointer until it has seen the other's reset released.
     - bench ``reset_fast`` and ``reset_cap`` (each reset alone while one bank replays and one is queued, with an access in the first cycle after release)
   * - L2
     - Pairing descriptors with preambles by order put every later burst out of step after one lost preamble or silent ONU.
     - high
     - Pairing by time against a time base set from the MAC. Missed descriptors and unmatched banks are discarded and counted.
     - bench ``pairing`` (three preambles 1 us apart, a truncated preamble, a descriptor with no preamble)
   * - L3
     - A gate with its enable tied high passes no edge in the timer, so clk_fast registers were unclocked, and with scan_mode held at 1 the chains were too.
     - high
     - The fast gate's enable comes from a register that reset sets, ORed with the inverted ``rst_n`` so that the gate is open from the first edge of reset whatever the register's power-up state. The flow reads one SDC with scan_en and scan_mode free, and the sign-off modes hold them by case analysis.
     - CI flow run (no unconstrained endpoint after placement) and ``signoff run --early`` in both modes, and the power-up reset check from eight random start states for the first edge
   * - L4
     - ONU valid bits in the tap-store macro powered up with any content, so a first burst loaded garbage taps.
     - medium
     - 64 valid bits in flip-flops reset by ``rst_n``.
     - bench ``first_onu``, and gate simulation from all ones and random starts
   * - B1
     - The core was sized with a repair allowance, so the floorplan started at 49% against the required 53%.
     - medium
     - Starting utilization is the scan-inserted netlist, taps and macros over the core less the keep-out, with no allowance, measured by our own script.
     - CI floorplan check
   * - B2
     - A tree meeting 80 ps of skew put port registers 48 ps from the mean, beyond sign-off's 47 ps.
     - medium
     - Port registers within 30 ps of their clock's mean at SS and FF, on a clk_fast branch of their own.
     - clock report on the routed layout (port registers -6.5 to +22.6 ps from the clk_fast mean at SS, -5.8 to +10.4 ps at FF) and the sign-off's clocks check (port skew 22.6 ps), run second_route
   * - B3
     - The burst spacing bound given to the top level was wrong.
     - medium
     - The bound follows from throughput alone and is stated in the integration notes. R5 below corrects it again for sustained traffic.
     - bench ``workload`` and ``back_to_back``
   * - B4
     - Changing TAPS after the outline was derived would have pushed utilization to 57%.
     - medium
     - Synthesize once at TAPS = 7, choose TAPS, then derive outline and lanes and keep TAPS fixed.
     - runs table, first synthesis

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A descriptor left the queue only when a bank paired with it or a newer one. Descriptors of silent ONUs filled the queue, ``mac_ready`` stayed low, and every later burst and configuration packet was lost until ``rst_n``.
     - high
     - Banks pair when they are published, and the head of the queue expires, counted as missed, once the time base is past its window plus the capture latency.
     - bench ``pairing`` (a run of silent-ONU descriptors, then a live ONU)
   * - R2
     - Clock gates closed outside passes kept the synchronous reset from the FIR array and error unit, so lane x/y selects could power up out of step and stay so.
     - high
     - Every functional clock gate is forced open while its domain is in reset. Each lane's x/y select is derived from the divider count, not a free toggle.
     - bench runs on netlists from random and all-ones starts (sign-off gate simulation), and the four-state reset check
   * - R3
     - With an even TAPS the mirror lane of k has the other sample parity, so the two constrained outputs cannot both sit on symbol centres and the switch never happens.
     - medium
     - TAPS is odd (5, 7 or 9). The cell-count rule chooses among these only.
     - runs table (TAPS choice)
   * - R4
     - The 24-bit burst time wraps after 63 ms, so an ONU idle for just over a wrap got the step of a recent burst.
     - medium
     - A 2-bit age per ONU in flip-flops, cleared at write-back and advanced at each half-wrap of the time base. At "long" the largest step is used. A time base set makes every age long.
     - bench ``config`` (time base set), model self-test
   * - R5
     - The spacing given to the top level held only for a pair of bursts from an idle engine. Under sustained traffic each burst adds the difference to the next one's latency, so the third burst missed 4.5 us and later ones were dropped.
     - high
     - The integration notes give the engine's service time as the minimum sustained spacing, and the closer bound only for a pair that starts with the engine idle. The workload runs at the sustained spacing.
     - bench ``workload`` (FIGURE preamble_to_taps_ns)
   * - R6
     - A failed acquisition overwrote good taps with a fresh burst time, so the next burst got a small step from useless taps and the ONU could stay locked out.
     - medium
     - Only a converged burst writes back. A failure leaves the word as it was, shows converged = 0 in the header, and makes the ONU's age long so that its next burst starts with the largest step from the last good taps.
     - bench ``failure``

RTL change after freeze
-----------------------

The crossing report found the FIR, error and tap-update lane gates beyond 80 ps from the launching register of another clock. The plan's Clock-gate enables section and the fixed outline were then read against the requirements alone, by a reader with no part in the change. Each case was worked through edge by edge on the plan's text. The figures in the last column are from the closure run (run records, closure).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A flop that takes the clock beside its gate is balanced with the gate, 110 ps ahead of the registers behind it, so the crossing skew moves to the new flop.
     - high
     - The three flops are on the ungated branch of their clock and are balanced with its other leaves, as the plan now states.
     - crossing report, SS and FF: ``lanes_open`` at 230.2 ps and ``load_toggle_half`` at 210 ps against clk_fast and clk_half leaves from 203 to 264 ps at SS, worst crossing skew 57.1 ps (closure run)
   * - C2
     - If ``div_count`` is clocked at the root beside the divider gates, the select reaches the clk_half flops before the clk_half edge, so a load is seen one edge late or early.
     - medium
     - ``div_count`` is a balanced clk_fast leaf, and the plan now says it must be. Its path into the clk_half flops is a crossing at a leaf register.
     - crossing report: ``div_count[1]`` at 248.0 ps at SS, -37.8 ps from the clk_half flops, 126.7 ps of hold slack at SS (closure run)
   * - C3
     - The next-value paths are timed at one cycle of the faster clock, half the budget of the register they predict.
     - medium
     - No exception. The logic before the flops is one gate deep, and the slack is shown.
     - crossing report, SS: 394.3 ps of setup slack into ``lanes_open`` and 1,348.3 ps into ``load_toggle_half`` (closure run)
   * - C4
     - A next value taken before the source register's reset, clear or clock gate differs from the value the register takes, so the gate gains or loses edges after a reset.
     - medium
     - Each next value includes its register's reset. The replay line and flags are on the ungated clk_half and cleared only by ``rst_half``, and the sequencer's toggle changes only in the step state or in reset. An assertion compares each registered enable with the old expression at every edge of the gate's clock.
     - gate-enable check (``make gate-enable-check``, all twelve runs, no mismatch in 778,939 clk_fast and 389,329 clk_half edges per unit), four-state reset check, bench ``reset_fast`` and ``reset_cap``
   * - C5
     - A functional gate outside the plan's table may still take an enable from another clock.
     - medium
     - The plan lists the other gates: the capture write gate is on clk_cap with a clk_cap enable, and the divider gates take clk_fast enables. The crossing report times every path between the synchronous clocks into any gate enable and counts it against 80 ps.
     - crossing report, both corners (no gate among the crossing endpoints)
   * - C6
     - If the reset that forces a gate open comes from another clock, it is itself a crossing that ends at the gate.
     - none
     - Did not hold: ``rst_fast`` and ``rst_half`` are registers on their own clocks, so the reset terms are paths inside one clock.
     - crossing report, both corners (no gate among the crossing endpoints)
   * - C7
     - The utilization band of 53.0% to 54.0% fails a netlist 0.1 point smaller that still rounds to 53%.
     - low
     - Kept. The requirements give 53% as the floor, and with the outline fixed a smaller netlist would start below it. The check reports the figure to two decimals (53.09% for the frozen netlist, 53.05% after this change, closure run).
     - floorplan check

Hold recovery
-------------

Release 1.0 carried 9,675 hold cells. The plan's changes that remove their causes (Clock budgets, Hold at the memories, Scan chain order, with a shift-mode exception at the capture port registers that was later taken out) were read against the requirements alone, by a reader with no part in the change, and each case was worked through on the plan's text. The figures in the last column are from the release 1.1 closure run (run records, hold recovery).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The macro clock offset had no stated bound. A macro one level ahead of a leaf at the early end of its domain could push the domain or the tap-store crossing past 80 ps.
     - high
     - The offset is one tree level and is bounded by the skew limits. The clock report counts every macro clock pin in its domain's skew, and the crossing report counts the tap store at the clk_half crossing. Hold left over at FF is still repaired.
     - clock report with the seven macros' eleven clock pins counted: worst skew 53.4 ps at SS and 34.3 ps at FF (clk_cap); crossing report 44.3 and 24.3 ps (closure run)
   * - M2
     - The 31 ps SS margin at the memory inputs is checked only by the flow, so a routed database that skipped the ECO would go unchecked, and the repair target could be read two ways.
     - medium
     - The ECO checks the margin on its own extraction of the routed database, also when it has nothing to mend. The plan states the repair target at FF.
     - worst hold slack at the macro inputs at SS 96.0 ps after the ECO's function pass and 96.9 ps after its shift pass, against 31 ps (closure run)
   * - M3
     - The memories' clock-to-output and setup keep the typical view with a 10% derate, while their hold is scaled by the kit's ratio, so read-path hold at FF and setup at SS rest on an estimate.
     - medium
     - Not fixed. No corner views exist for the memories. The repair covers read-path hold at FF with the offset, sign-off times both, and every figure that rests on the memories stays marked as an estimate.
     - sign-off slack, SS and FF; listed as open
   * - M4
     - With the north input registers 12 ps ahead of the mean, an input that changes right after the mean could still miss hold, and constraints without a minimum input delay would hide it.
     - medium
     - Did not hold as a fault: the functional constraints keep a minimum input delay of 0 ps from the mean on ``mac_data`` and ``mac_valid``, and the repair stays on at these D pins.
     - tree stage's hold table: 37 north input registers below the 15 ps margin before repair, none after; sign-off's worst hold at FF is +15.3 ps, at the east port registers (closure run)
   * - M5
     - The scan order by arrival did not say which mode and corner the arrivals come from, and leaves a few picoseconds apart can swap between SS and FF.
     - medium
     - The plan names the SS arrivals of the flow's session, explains why they hold in shift for chains 1 to 15 and for chain 0, and leaves the rest to the ECO's shift-mode repair. Sign-off times every scan input in shift at SS and FF.
     - hold buffers at scan inputs: 133 against 2,745 at release 1.0, 11 of them from the shift pass; sign-off hold in shift +15.3 ps at FF (closure run)
   * - M6
     - If every sink counted in skew, the clock gates 110 ps ahead of their registers would break the 80 ps limit.
     - medium
     - The plan defines the sinks as register and macro clock pins, and the gates as pins the clock passes through.
     - clock report (gates left out, macros in)
   * - M7
     - The macro clock buffer's source did not name the clock, so a two-clock buffer macro could take the wrong one.
     - low
     - The source is the nearest leaf of the pin's own clock, never above a clock gate. The clock report takes each macro pin under the one clock that reaches it.
     - clock report, four buffer macros under clk_cap and clk_half, three tap-store macros under clk_quarter
   * - M8
     - A shift-mode hold exception at the capture port registers' D pins is sound only if each of the 258 registers is a scan flop whose SE is ``scan_en``.
     - low
     - The exception was taken out, because sign-off keeps the hold check of every clocked port. The ports are repaired in shift like any other. The scan shift simulation still drives them at every edge on the final routed netlist, and fails when one of those registers takes D.
     - scan shift simulation of the closure run's netlist: 56,155 scan_out and 39,011 register checks, none failed; the bad case fails at the register with SE tied low or later

Power grid
----------

Release 1.1 dropped 1.57% on VDD and 1.32% on VSS, which left the top too little of the 2% per rail. The plan's new section (Power grid) was read against the requirements alone, by a reader with no part in it, who recomputed its budgets and worked each case through on the text. The figures in the last column are from the release 1.2 run (run records, power grid).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The block's 1.0% was taken of 0.7 V at TT, while the requirements close timing at SS and 0.63 V, where 1% is 6.3 mV. Sign-off judges only the 2%, so nothing held the block to its share.
     - high
     - Sign-off measures the drop at TT on the workload, so the share stays 7.0 mV there. The plan shows that SS adds about 6% of current, which keeps a 5 mV drop under 1% of 0.63 V. The drop split fails a layout above 1.0% per rail, and its bad case builds release 1.1's grid on the layout.
     - ``make ir-split``: 0.53% (3.70 mV) on VDD and 0.50% (3.49 mV) on VSS, and its own solution equals sign-off's; the bad case, release 1.1's grid built on the release layout, drops 1.57% and 1.44%. Release 1.3 computes the drop at SS itself (``make ir-ss``): the instance power at SS on the workload with the macros' added 8.4 mW draws 4.4% more current than at TT, not 6%, and the drop is 0.58% of 0.63 V on VDD (3.63 mV) and 0.54% on VSS (3.42 mV), against 0.55% and 0.52% at TT on the same layout (release 1.3 run)
   * - P2
     - The grid was sized for 25.6 mW of memories, while the requirements give 8.4 mW for IR analysis, and the plan called the tap-store density a quarter of the buffer macros' where it is a seventeenth.
     - medium
     - Kept on purpose: sign-off adds the requirements' 1.5 and 0.8 mW to each macro's own typical power, and the larger figure is the safe one. The plan says that it overstates the memories, marks the figures that rest on the typical views as estimates, and gives the ratio right. The integration notes give the top the current per rail.
     - sign-off power: 42.2 mW at TT, 25.6 mW of it the macros (estimate)
   * - P3
     - The per-layer table has no row for the via levels V5 to V8, and with few cuts at each crossing the FIR lanes could drop 6.6 mV.
     - medium
     - The cut arrays are the grid generator's, so the plan leaves them to measurement. The drop split holds each via level with the layer above it, at the worst points and in the FIR lanes.
     - drop split, FIR lanes: worst point 3.70 mV, of which M6 with V5 0.93 mV and the M7 junctions with V6 and V7 0.19 mV
   * - P4
     - The buffer macros' path from the M4 pins to M9 was never added up, and with few cuts it came to 6.4 mV, where release 1.1 failed.
     - high
     - The macro grid puts M5 every 2.16 um, M6 every 4.32 um and M7 every 2.16 um over each buffer macro, up to every M8 strap. The drop split gives the whole path at ``u_buf1``.
     - drop split at ``u_buf1``: 2.26 mV on VDD and 2.62 mV on VSS (10.98 and 7.12 mV at release 1.1)
   * - P5
     - The plan treats the M9 straps as sources along their whole length. Fed only at the block's edge, a strap drops 16 mV in its middle.
     - high
     - Not a fault of the block: sign-off feeds the block at its M9 pins, as the requirements' split between levels does. The plan and the integration notes now ask the top to reach every M9 strap at points no more than about 35 um apart, within the top's share.
     - integration notes, Floorplan and supply
   * - P6
     - The plan did not say that the grid stops at the keep-out, and rails that end at the keep-out or at a macro halo can run up to 5.4 um to a strap under a large clock buffer.
     - high
     - The floorplan obstructs every metal in the keep-out, and the floorplan check fails a strap inside it. The grid adds an M5 pair at the west edge and one inside the rows west of the buffer macros. The drop split names the worst cell of each rail.
     - floorplan check: no strap in the keep-out; the worst cell of each rail lies in the FIR lanes, none beside the keep-out or a macro
   * - P7
     - The grid's tracks were not counted, and the buses between the two pairs of buffer macros cross the block's macro grid.
     - medium
     - The plan states what the macro grid takes of M6 and M7. Each grid was judged at global route before detailed routing, and the core's M7 stayed at 10.8 um after the first trial.
     - global route overflow per layer: 53 congested edges at first (36 on M6), 30 one track over at the end, all with free tracks; no router violation; signal wire 442,294 um against 437,321 um
   * - P8
     - M5 was given as 3.86 ohm/um from a rounded 0.46 ohm per square, M8 and M9 had no stated source, and the plan did not say how the macro grid joins the core's.
     - low
     - The plan gives the sheet resistances to three places, takes M8 and M9 as M7's (the platform gives none, and sign-off takes the same), and says that the macro grid replaces the core's M5 to M7 within a 1 um halo and lands on the core's M8.
     - plan, Power grid

Invalidate all (release 1.5)
----------------------------

Release 1.5 adds packet type 5 as an ECO on the routed release 1.4 database. The requirements, the interface note's new rows and the plan's section (Release 1.5: invalidate all) were read by a reader with no part in the change, who worked each meet, the reset and mode changes and the ECO's timing, placement and scan through the text. The faults below were found, and the specification and plan were changed where a case held. The last column names the run of release 1.5 that covers each row (run records, Release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - E1
     - If the type 5 term joined the cancel logic after its qualifiers, a type 5 with the engine idle or in the cycle of a tap load would set the cancel flag, and the next burst, or a burst after an abandon by ``cap_rst_n``, would lose its write-back. The plan did not say when the flag is set and cleared.
     - high
     - Not a fault of the design: the flag is set only while a burst is in progress and is cleared at every tap load, and the step class reads the stored-taps term taken at the tap load. The interface note's rows give the outcome at the tap load, and the case drives each of the three cases.
     - case ``invalidate_all``: type 5 with the engine idle, tap-load sweep, cancel then ``cap_rst_n`` (the next burst writes back and its successor uses stored taps)
   * - E2
     - An invalidate in the same ``clk_quarter`` cycle as a write-back had no complete outcome: converged bit, age and tap store write were not given, for type 4 or type 5.
     - medium
     - Both rows now state a cancel: the ONU stays invalid, its age becomes long, the tap store is not written and the header shows converged = 0.
     - case ``invalidate_all``: write-back sweep, every next burst of the ONU from the initial taps
   * - E3
     - The plan called every new path a ``clk_quarter`` path, while the decode starts at the rate buffer's ``clk_fast`` registers, and it gave no hold figure for the new ``clk_quarter`` paths at FF.
     - medium
     - The plan names the decode as a ``clk_fast`` to ``clk_quarter`` path like the type 4 decode, with no exception, and leaves setup and hold of every new path to sign-off in both modes at SS and FF. The crossing reports are made again from the ECO database.
     - ECO sign-off, slack in both modes at SS, TT and FF; crossing reports of the ECO database
   * - E4
     - The plan had no verification or sign-off content for the change.
     - medium
     - The plan now names the patch, the generated case, the ECO's own configuration with its frozen table, equivalence and goals, the chain list, and the checks and views made again from the ECO database.
     - run records, Release 1.5
   * - E5
     - The netlist change edits synthesized nets that have no RTL name, so on any other database it could edit the wrong net.
     - medium
     - The script finds each cell by query from the named registers, checks the kind of each gate it follows and stops on a mismatch. The stage prints the start DEF's hash.
     - ``make signoff`` from a clean checkout (start DEF sha256 ``cddc6272dc8c``)
   * - E6
     - One more QN-only flop in a chain inverts everything behind it, and the plan did not say that the chain list and the shift simulation are made again.
     - medium
     - The chain list is written from the ECO database, and the scan shift simulation runs on the ECO netlist through every chain. The new flop stands about a micron from ``invalidate_command``, so its hop needs no buffer.
     - scan shift simulation on the ECO netlist, 5,574 registers in 16 chains
   * - E7
     - After scan shift without a reset, ``invalidate_all_command`` can hold a shifted 1 and clear every valid bit.
     - low
     - The interface note (Modes) now says that both resets must be applied after scan shift.
     - interface note, Modes
   * - E8
     - The ONU state row "Burst abandoned by a reset: unchanged" is wrong for ``rst_n``, which clears every valid bit and age.
     - low
     - The row now names ``cap_rst_n``, with or without an invalidate before it.
     - case ``invalidate_all``: cancel then ``cap_rst_n``
   * - E9
     - Header bit 16 was defined as "the ONU was valid at tap load", which an invalidate in the same cycle contradicts, and type 4 had no row for that meet.
     - low
     - The bit is defined after any invalidate executed in the same cycle, and a row gives type 4 in the cycle of the tap load.
     - case ``invalidate_all``: type 4 and type 5 tap-load sweeps
   * - E10
     - A burst that writes back after a time base set stores its old-base burst time with age 0, so the next gap of that ONU is taken across two time bases as exact.
     - low
     - Fixed in release 1.6. A write-back after a time base set executed since its bank was paired, the cycles of the pairing and the tap load included, still sets the valid bit and writes the tap store, but leaves the ONU's age long. A set in the cycle of the tap load counts as later, so the burst takes its step from the age before the set.
     - case ``age_after_set``: a set three passes into a burst, and a set between a pairing and its tap load (a set in the tap load's own cycle is not driven)
   * - E11
     - The reason given for type 5 spoke of bursts "paired in between", while the exposure is at the tap load, and a type 5 also waits behind a full descriptor queue.
     - low
     - The paragraph now speaks of bursts whose tap load falls in between.
     - interface note, MAC port
   * - E12
     - The counts of gates disagreed between the summary and the plan.
     - low
     - The plan gives 66 AND2 gates and one scan input on the new net, 69 cells and four buffers.
     - ECO log: 73 cells added
