# Dogfish-BEQ

Dogfish-BEQ is the burst-mode blind equalizer acquirer of one PON port of a coherent OLT receiver. For each 25 GBd DP-QPSK upstream burst it captures the 256-symbol preamble into a ping-pong buffer, loads the ONU's stored taps, and replays the preamble up to eight times through a 2x2 butterfly of complex 7-tap FIRs: constrained CMA first, free CMA once the smoothed MSE of both outputs is below a threshold, and decision-directed LMS in the last passes. The converged taps go to the payload equalizer on the east port and back to the tap store. It is one flat ASAP7 block of about 53,800 placed cells (45,400 synthesized) and seven SRAM macros, clocked at 1.0625 GHz, 531.25 MHz and 265.6 MHz (synchronous) and 781.25 MHz (capture, asynchronous).

| Routed layout | Static drop on VDD, 0 to 7 mV |
|---|---|
| ![Routed layout](doc/layout.png) | ![Static drop on VDD](doc/ir_drop.png) |

**Status: signed off, release 1.3.** From a clean checkout at the release commit `3e66285`, `make signoff` rebuilds the block to GDS and the sign-off command gives SIGNOFF PASS, as does `signoff run --release`, and every own check passes (record `runs/release_1_3.rst`). Release 1.3 makes the timing views agree with flat timing at every port: they are within 3 ps of it, or pessimistic, in both modes at SS and FF, with no tolerance of a port's own and no margin for the top to keep, and the trial of eight instances with the top's wires, timed flat with every instance's netlist and parasitics, agrees with them. Later commits change only records and documents.

## Release 1.3

| | |
|---|---|
| Version | 1.3 |
| Commit | `3e66285` |
| Run record | `runs/release_1_3.rst` (view work: `runs/views_1_3.rst`) |
| Sign-off | `make signoff`: SIGNOFF PASS, 28 checks (its figures recorded, so no record comparison); `signoff run --release`: SIGNOFF PASS, 29 checks (record 17 of 17 against release 1.2) |
| Own checks | clock report in function and in scan shift, crossing report, SLVT share, port cells (new), floorplan and scan, scan shift simulation, four-state reset check, gate-enable check, survivor proofs, cell count by kind, drop split by layer, drop at SS (new): all pass |
| Hand-off | `make handoff`, `make check-views` (every port, both modes, SS and FF), `make top-trial` (eight instances with the top's wires, flat and through the views), `make crossings-doc`: all pass on the release database |

The views read hold at `scan_in[6]` and `scan_in[12]` 4.3 ps better than flat timing because those inputs' first cells stood 72 and 52 um from their pins: a view stands for that wire by one capacitance at the pin, the top's driver is timed into it, and the view's own check assumes an ideal ramp at the pin. The paths, term by term, and the same term at every other input, are in the record of the view work (`runs/views_1_3.rst`). With the top's wires hung on them, outputs whose buffers stood up to 170 um from their pins read hold up to 4.1 ps better through the views in the same way. The flow now draws every cell on a data port's net to within 10 um of its pin (`flow/port_cells.tcl`, checked by `make port-cells`), and the comparison covers every port, in both modes, with one tolerance of 3 ps, no skipped port and no margin for the top. The views' delay arcs stay nominal, since a Liberty arc holds one table for early and late and the timer did not apply a derate group in the view, so the integration notes give the top one rule: derate every cell and net delay, the instances included, by 0.95 early and 1.05 late, and no check arc.

Worst optimism of the views against flat timing, setup / hold in ps, release 1.2 → release 1.3 (a negative figure is pessimistic; release 1.2's layout timed with this release's check on its own sign-off parasitics; `make check-views`):

| Group | Function, SS | Function, FF | Shift, SS | Shift, FF |
|---|---|---|---|---|
| north inputs | 1.0 / 0.9 → 1.0 / 1.0 | 0.7 / 0.1 → 0.7 / 0.1 | 1.0 / 0.9 → 1.0 / 1.0 | 0.7 / 0.1 → 0.7 / 0.1 |
| north output | 0.3 / 0.7 → 0.3 / 0.8 | -0.3 / 0.6 → -0.3 / 0.6 | 0.3 / 0.7 → 0.3 / 0.8 | -0.3 / 0.6 → -0.3 / 0.6 |
| east outputs | 1.1 / 1.1 → 0.6 / 1.2 | 0.2 / 0.8 → -0.2 / 0.8 | 1.1 / 1.1 → 0.6 / 1.2 | 0.2 / 0.8 → -0.1 / 0.8 |
| west inputs | 0.7 / 2.5 → 0.4 / 0.8 | 0.1 / 1.7 → 0.1 / 0.4 | 1.4 / 3.2 → 1.2 / 1.4 | 0.7 / 1.8 → 0.7 / 0.5 |
| resets | 0.9 / 1.2 → 1.0 / 0.8 | 0.5 / 0.5 → 0.6 / 0.3 | 0.9 / 1.9 → 1.0 / 1.1 | 0.6 / 0.6 → 0.5 / 0.3 |
| scan inputs | 1.1 / 4.3 → 1.1 / 0.9 | 0.7 / 3.5 → 0.8 / 0.3 | 1.1 / 4.3 → 1.1 / 1.1 | 0.7 / 3.5 → 0.8 / 0.3 |
| scan outputs | 1.3 / 1.0 → 0.6 / 1.0 | 0.5 / 0.7 → 0.0 / 0.7 | 1.8 / 1.0 → 0.6 / 1.0 | 0.4 / 0.7 → -0.1 / 0.7 |

The trial of eight instances (`make top-trial`) now routes the top's wires globally from a top port for every pin to the instances, one row of eight in all four orientations, and times the top in both modes at SS and FF twice: through the views, and flat with each instance's routed netlist and sign-off parasitics and the same wires. Every one of the 32,704 port slacks through the views is within 1.8 ps of its flat slack or pessimistic (east outputs, hold at SS), and none is negative. A flat session of the eight instances, about 430,000 cells, took under 10 s and 1.5 GB in the router (one instance 0.4 GB, two 0.6 GB). The check fails when the top is timed at SS through the FF view.

Requirements item 7 reads its targets at SS, and sign-off computes the drop at TT. On the workload's activity with the instance power at SS (0.63 V, 100 C), the drop split's solver gives 0.58% of 0.63 V on VDD (3.63 mV) and 0.54% on VSS (3.42 mV), within the block's share of 1.0% at both corners (`make ir-ss`). The instance power at SS is lower than at TT (31.7 against 34.3 mW without the 8.4 mW that sign-off adds to the macros), but the current is 4% higher at the lower supply.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Views against flat timing, worst optimism | 4.3 ps (scan inputs, hold, SS); shift mode compared at the scan ports only, 7 ps margin asked of the top | 1.4 ps (west inputs, hold, shift, SS); every port |
| Cells on a data port's net beyond 10 um of the pin | 271, up to 169.7 um | none, farthest 9.8 um |
| Trial of eight instances | ideal top wires, views only | global-routed top wires, flat and views, within 1.8 ps |
| Static drop at TT, VDD / VSS (sign-off) | 0.53% / 0.50% | 0.55% / 0.52% |
| Static drop at SS, VDD / VSS (own) | not computed | 0.58% / 0.54% |
| Hold buffers, flow and ECO, both modes | 3,469 | 3,480 |
| Placed cells | 54,140 | 53,809 |
| Cell area | 7,339 um2 | 7,343 um2 |
| Setup at SS, function / shift | +77.8 ps / +6.16 ns | +91.9 ps / +6.17 ns |
| Hold at FF, function / shift | +14.2 / +14.2 ps | +14.9 / +14.9 ps |
| SLVT share | 7.2% | 11.8% |
| Power at TT on the workload (estimate, typical-only macro views) | 42.21 mW | 42.69 mW |
| Signal wire length | 442,294 um | 437,245 um |
| Worst skew within a domain, SS / FF | 54.9 / 33.3 ps (clk_cap) | 52.5 / 31.8 ps (clk_cap) |
| Skew within scan_clk in shift, SS / FF | 65.5 / 34.0 ps | 61.1 / 33.0 ps |

The SLVT share rose from 7.2% to 11.8%, within the 25% limit. Most of the rise is synthesized cells that timing repair turned to SLVT (2,883 of them in release 1.2's netlist, 4,864 now) and repair buffers (803 to 1,128); which paths drove it on the new placement was not traced (open).


## Release 1.2

| | |
|---|---|
| Version | 1.2 |
| Commit | `5ab30b0` |
| Run record | `runs/release_1_2.rst` (grid work: `runs/power_grid.rst`) |
| Sign-off | `make signoff`: SIGNOFF PASS, 28 checks (its figures recorded, so no record comparison); `signoff run --release`: SIGNOFF PASS, 29 checks (record 17 of 17) |
| Own checks | clock report in function and now in scan shift (macro clock pins counted), crossing report, SLVT share, floorplan and scan, scan shift simulation, four-state reset check, gate-enable check, survivor proofs, cell count by kind and hold buffers by endpoint class, drop split by layer: all pass |
| Hand-off | `make handoff`, `make check-views`, `make top-trial`, `make crossings-doc`: all pass on the release database |

The drop was read layer by layer from sign-off's solution (Dogfish-BEQ plan, Power grid; design review, Power grid; `runs/power_grid.rst`), and the grid was changed where the drop arose:

- At the buffer macros, a third of the block's current on a twentieth of its area, the M7 junctions and M6 took 7.7 mV of 11.0 mV. Each VDD junction ran 3.2 um along M7 to an M8 strap. Each M6 strap now lies under the M8 strap of its own net, and the buffer macros have M6 and M7 straps of their own up to every M8 strap.
- West of the buffer macros the macros' halo had cut an M5 strap, and the rails there ran 11 um from the edge's strap to the macro clock buffers (7.9 mV on VSS). The core's M5 straps now stand 5.4 um apart, with a pair inside those rows and one at the west edge.
- `make ir-split` splits the drop of each rail by layer group, checks that its own solution is sign-off's, and fails above the block's share of 1.0% per rail, which sign-off does not judge. `make ir-map` draws the worse rail (`doc/ir_drop.png`).

Two changes of the tree came with the release. The chains' order by clock leaf had hung long SI wires on the outputs of FIR operand flops, which slowed their functional paths and made the repair after the tree start from -53.5 ps; each hop over 10 um now gets a buffer beside its driving flop, and the SLVT share is back to 7.2%. The clock report now times scan_clk in shift with the clock gates' test condition taken out, and the buffer macros' read clocks hang at their leaf's level, so that scan_clk stays within 80 ps in shift (65.5 ps at SS, 84.1 ps on the release 1.1 layout).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Static drop, VDD / VSS | 1.57% / 1.32% | 0.53% / 0.50% |
| Hold buffers, flow and ECO, both modes | 2,856 | 3,469 |
| Placed cells | 53,479 | 54,140 (539 scan hop buffers) |
| Cell area | 7,306 um2 | 7,339 um2 |
| Setup at SS, function | +73.4 ps | +77.8 ps |
| Hold at FF, function / shift | +15.3 / +15.3 ps | +14.2 / +14.2 ps |
| SLVT share | 14.4% | 7.2% |
| Power at TT on the workload (estimate, typical-only macro views) | 42.38 mW | 42.21 mW |
| Signal wire length | 437,321 um | 442,294 um |
| Worst skew within a domain, SS / FF | 53.4 / 34.3 ps (clk_cap) | 54.9 / 33.3 ps (clk_cap) |
| Skew within scan_clk in shift, SS / FF | 84.1 / 53.6 ps (measured since) | 65.5 / 34.0 ps |

The hold buffers grew by 613 on the new placement and trees, 32 read inputs of the buffer macros among them; the record judges the loss (runs, power grid).

## Release 1.1

Release 1.1 builds from its own checkout at `818aa23` (record `runs/release_1_1.rst`).

| | |
|---|---|
| Version | 1.1 |
| Commit | `818aa23` |
| Run record | `runs/release_1_1.rst` (recovery and closure run: `runs/hold_recovery.rst`) |
| Sign-off | `make signoff`: SIGNOFF PASS, 29 checks (record 17 of 17); `signoff run --release`: SIGNOFF PASS, 29 checks |
| Own checks | clock report (macro clock pins counted), crossing report, SLVT share, floorplan and scan, scan shift simulation, four-state reset check, gate-enable check, survivor proofs, cell count by kind and hold buffers by endpoint class: all pass |
| Hand-off | `make handoff` (views, item 9 reports, hand-off check), `make check-views`, `make top-trial`, `make crossings-doc`: all pass, with the same views and figures as on the closure database |

The hold buffers had four causes, each fixed where it arose (Dogfish-BEQ plan, Clock budgets, Hold at the memories, Scan chain order; design review, Hold recovery):

- The memory hold margin was a round 50 ps. Derived from the kit's own sequential cells it is 0 ps at FF, where hold is repaired, and 31 ps at SS, which the flow checks after repair and after the ECO.
- The macros took their clock as late as their nearest register leaf. Each macro clock pin now hangs one tree level ahead of it, within the skew limits.
- The scan chains were stitched before the tree, so neighbours often sat on leaves far apart in arrival. After the tree each chain is ordered leaf by leaf from the latest arrival to the earliest.
- The north input registers shared the output registers' branch, late against the clk_fast mean from which the port budgets count. They have a branch of their own ahead of the mean.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Hold buffers, flow and ECO, both modes | 9,675 | 2,856 (target at most 4,800) |
| Placed cells | 59,865 | 53,479 |
| Cell area | 7,822 um2 | 7,306 um2 |
| Power at TT on the workload (estimate, typical-only macro views) | 42.53 mW | 42.38 mW |
| Static drop, VDD / VSS | 1.57% / 1.58% | 1.57% / 1.32% |
| Setup at SS, function | +85.2 ps | +73.4 ps |
| Hold at FF, function / shift | +15.0 / +4.2 ps | +15.3 / +15.3 ps |
| Worst skew within a domain, SS / FF | 34.3 / 21.3 ps (registers only) | 53.4 / 34.3 ps (clk_cap, macro clock pins counted) |

A hold exception at the capture port registers in shift was tried and taken out, because sign-off keeps the hold check of every clocked port; 1,460 of the 2,856 buffers serve those ports, 893 of them in shift (runs, hold recovery).

## Release 1.0

Release 1.0 builds from its own checkout at `d98a9a0` (record `runs/release.rst`).

| | |
|---|---|
| Version | 1.0 |
| Commit | `d98a9a0` |
| Run record | `runs/release.rst` (closure run: `runs/closure.rst`) |
| Sign-off | `make signoff`: SIGNOFF PASS, 29 checks; `signoff run --release`: SIGNOFF PASS, 29 checks |
| Own checks | clock report, crossing report, SLVT share, floorplan and scan, scan shift simulation, four-state reset check, gate-enable check, survivor proofs, cell count: all pass |
| Hand-off | `make handoff` (views, item 9 reports, hand-off check), `make check-views`, `make top-trial`: all pass |

Release 1.0 signed off every target of the requirements at SS and FF in both modes on its own database, with the figures in its record.

## Targets and results

Sign-off figures are from `signoff run signoff/dogfish_beq.toml --release` on the release 1.3 database (commit `3e66285`, layout DEF sha256 `e5a0219041c4`), both modes, SS and FF with extracted parasitics and 5% OCV. The block is one flat level with no partition, so the sign-off command's timing is the flat timing of the whole block; no separate flat-timing run is needed. Own figures are from the project's scripts on the same database.

| Target (requirements item) | Limit | Measured | Source |
|---|---|---|---|
| Last tap word after the preamble, worst burst of the workload (1) | 4500 ns | 4430 ns | bench `workload` |
| Setup, both modes, SS (7) | >= 0 | +91.9 ps (function), +6.17 ns (shift) | sign-off |
| Hold, both modes, FF (7) | >= 0 | +14.9 ps (function), +14.9 ps (shift) | sign-off |
| Skew within each domain, registers and macro clock pins, SS / FF (7) | 80 ps | 52.5 ps / 31.8 ps (clk_cap), the worst at each corner | clock report |
| Skew within scan_clk in shift, registers and macro clock pins, SS / FF (7) | 80 ps | 61.1 ps / 33.0 ps (55.4 ps / 33.0 ps among the registers) | clock report |
| Skew between the synchronous clocks at crossing registers, macros and clock-gate enables, SS / FF (7, 9) | 80 ps | 41.6 / 23.3 ps, no crossing path ends at a gate | crossing report |
| Insertion delay, clk_fast and clk_cap, SS (7) | 350 ps | 259.2 and 166.9 ps | clock report |
| Insertion delay through a divider, SS (7) | 420 ps | 265.4 (clk_half, at a buffer macro's read clock), 232.6 (clk_quarter) ps | clock report |
| Port registers from their clock's mean, SS (design review B2) | 30 ps | -8.4 to +22.7 ps | clock report |
| Clock slew at a register, TT | 60 ps | 42.9 ps | clock report |
| SLVT share of cells (7) | 25% | 11.8% | SLVT check |
| Static IR drop per rail (7) | 2% | 0.55% (VDD, 3.86 mV), 0.52% (VSS, 3.63 mV) at TT | sign-off |
| Static IR drop per rail at SS, 0.63 V, 100 C (7) | 2% | 0.58% (VDD, 3.63 mV), 0.54% (VSS, 3.42 mV) | drop at SS (own) |
| The block's share of that drop, per rail (7, shared between levels) | 1.0% | 0.55% (VDD), 0.52% (VSS) at TT; 0.58% (VDD), 0.54% (VSS) at SS | drop split, drop at SS |
| Starting utilization, core less keep-out (6) | 53% | 53.05% | floorplan check |
| Outline (locked goal) | 26,330 um2 | 26,324 um2, 185.0 x 142.3 um, fixed | sign-off |
| Placed cells | about 50,000 | 53,809 (45,406 synthesized), 3,480 of them hold buffers | SLVT check, sign-off, cell count |
| Router violations, DRC beyond the stock classes, LVS | 0 | 0, 0, clean | sign-off |

Power at TT on the workload is 42.7 mW, of which the macros take 25.6 mW (an estimate, from typical-only views, with sign-off's 1.5 and 0.8 mW added to each macro's own power; the requirements give those alone, 8.4 mW, for IR analysis, so the drop is overstated). The requirements' item 9 reports come with the hand-off views (`make handoff`, folder `crossings/`): every path between the three synchronous clocks with its slack and any exception's reason (there is none between them), and the skew at the registers and gates of those paths, both corners. Their summary for the release 1.3 database, per clock pair and corner, is `doc/crossings.rst`, generated by `scripts/handoff_crossings.py` (`make crossings-doc`).

## Closed and open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), design review with the second reading's cases, the review of the RTL change after freeze, of the hold recovery and of the power grid (`doc/design_review.rst`), integration notes for eight instances (`doc/integration.rst`).
- Bit-exact reference model (`model/`), convergence study in the plan, and the generated cases (`tests/cases/`).
- RTL of every unit at full size, TAPS = 7, and the self-checking testbench (`tb/`), twelve runs, all passing; coverage 100% of lines and of branches (release run); mutants caught at the bars (28 of 30 in all, 19 of 20 in control logic), and the descriptor-expiry mutant caught by the `pairing` run.
- Each reset alone in mid-traffic with an access in the first allowed cycle after it (`reset_fast`, `reset_cap`; testbench notes, Resets in traffic).
- Clock-gate enables from another clock registered in the gate's own clock, with a checker that finds them equal to the old enables at every edge (`make gate-enable-check`).
- Constraints by mode (`constraints/`), synthesis, fixed floorplan, power grid, scan insertion (16 chains), placement, clock tree, timing repair, routing, ECO and GDS stages (`flow/`), and the hand-off views with the item 9 reports, a check of the views against flat timing and a trial of eight instances (`make handoff`, `make check-views`, `make top-trial`).
- Hold recovery (release 1.1): 2,856 hold buffers against 9,675, with the memory hold margin derived from the kit's cells, macro clocks one tree level ahead of their leaves, chains ordered by clock leaf after the tree, and the north input registers on a branch of their own; the clock report counts the macro clock pins in each domain's skew, and the cell count tables the hold buffers by endpoint class and pass (`runs/hold_recovery.rst`).
- Power grid (release 1.2): the block drops 0.53% on VDD and 0.50% on VSS against 1.57% and 1.32%, with short junctions from M6 to M8, a grid of M5 to M7 over the buffer macros and M5 straps every 5.4 um; the drop split by layer checks its own solution against sign-off's and fails above 1.0% per rail (`runs/power_grid.rst`). The FIR repair's start after the tree is explained and fixed by buffering long scan hops (SLVT share 7.2%).
- Views against flat timing (release 1.3): every port within 3 ps or pessimistic in both modes at SS and FF (worst 1.4 ps), with no skipped port and no margin for the top; the cause of release 1.2's scan-input optimism found on the paths and fixed where it arose, by drawing every cell on a data port's net to within 10 um of its pin; one rule for on-chip variation at the top; the trial of eight instances with global-routed top wires, timed flat with each instance's netlist and parasitics and through the views, within 1.8 ps (`runs/views_1_3.rst`); the drop at SS (`make ir-ss`).
- Own checks: floorplan and scan, four-state reset check, scan shift simulation of the routed netlist with the capture ports driven at every shift edge, clock report in function and in shift, crossing report, SLVT share, port cells, gate-enable check, cell count by kind with the hold buffers by endpoint class, survivor proofs, drop split by layer, hand-off views, views against flat timing, trial of eight instances; each is seen to fail on a bad input. The drop at SS uses the drop split's limit, which fails on release 1.1's grid.

Open:
- Mutant survivors (`tb/README.rst`): the error gate's settle term is proved unobservable at the error unit's ports by a formal miter under rules that are proved in other units or read from the RTL. The clock divider's reset hold and a tap accumulator's reset value stay written arguments; their parts inside one unit are proved (`tb/formal/`), the step across units is not. The divider argument depends on the clk_cap frequency with a small margin.
- The unreached-branch case depends on the present timing: if the end of a pass moved by more than about 23 clk_half cycles, only the coverage check would show that the `reset_cap` sweep no longer reaches the branch.
- The views' clock-to-output arcs carry no on-chip variation (a Liberty arc holds one table for early and late, and the timer ignores a derate group in the view), so the top must apply the block's derate to the instances' cell delays; the integration notes give it as one rule. The clock pins' first cells are the tree's and stand 12.8 um from clk_fast's pin, which leaves about 1.3 ps of the views' remaining optimism at every input.
- The trial of eight instances drives each top port's wire from the die's edge without buffers or a clock tree, with the router's estimate of the global routes' parasitics; the integrator's acceptance is outside this repository.
- The SLVT share rose from 7.2% to 11.8% on the new placement (within the 25% limit); the paths that drove it were not traced.
- 1,560 of the hold buffers serve the capture port registers: in function because `cap_data` may change right after the clk_cap mean (minimum input delay 0 ps), and in shift (805) because these registers take the shift clock through the clock mux after every other register. A shift-mode exception was refused by sign-off, a faster shift branch on the trunk broke detailed routing (runs, hold recovery), and no size or spacing of the mux's own repeaters was faster (runs, power grid).
- The hold buffers rose from 2,856 to 3,469 with release 1.2's grid, placement and trees (3,480 in release 1.3); the macro clock buffers hang a fixed number of tree levels above their leaf, which gives a lead that moves with the trees' depths. A lead chosen by timing was tried and gave worse skew and more buffers (runs, power grid).
- The memory hold margin rests on the kit's own flops standing in for the memories, whose clock-to-output and setup are not scaled by corner (design review, M3).
- The drop at SS is the project's own figure (instance power at SS on the workload's activity, solved like sign-off's grid), not sign-off's, which judges TT only. The top must feed every M9 strap at points no more than about 35 um apart (integration notes, Floorplan and supply).
- Figures that rest on the SRAM macros' typical-only Liberty (macro paths at SS and FF, and the macros' share of power, 25.6 of 42.7 mW, with it the drop at TT and at SS) are estimates.

RTL freeze: the RTL was frozen at `4d271f4`. The crossing report then required one change, which registers the gate enables (`7492d55`; Dogfish-BEQ plan, Clock-gate enables; Dogfish-BEQ design review, RTL change after freeze). The RTL is frozen again at `7492d55`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed layout, the floorplan and scan check, the four-state reset check, the gate-enable check and the survivor proofs, each with its failing case. `make signoff` rebuilds every stage to GDS and runs the whole sign-off and the project's own checks, the drop split by layer and the drop at SS among them (about 50 minutes on four threads in the release run). `make ir-map` then draws the worse rail's drop from that run, and `make picture` the layout. `make handoff` then writes the views and the item 9 reports from that database, `make check-views` compares the views with flat timing at every port, and `make top-trial` places eight instances, routes the top's wires and times the top flat and through the views.

The build needs the machine's `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, OpenROAD, OpenSTA, KLayout, Yosys with SymbiYosys, and the team's synthesis, layout, simulation and equivalence tools, whose versions and steps are listed in `tools/README.rst`. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dogfish_beq` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | testbench, four-state reset check, gate-enable checker, scan shift simulation, survivor proofs (`tb/formal/`) |
| `model/` | reference model, burst generator, convergence study, case generator |
| `tests/cases/` | generated bench cases, and the bad inputs of the own checks (among them release 1.1's grid for the drop split) |
| `constraints/` | SDC by mode |
| `flow/` | layout flow settings and hooks |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and locked limits (pending items would stand in `signoff/pending`; there are none) |
| `tools/` | everything that names the team's tools |
| `doc/` | plan, interface, design review, integration notes, crossing table, layout picture and drop map |
| `runs/` | table of runs and a record of each run that decided something |
