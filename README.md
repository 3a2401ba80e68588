# Dogfish-BEQ

Dogfish-BEQ is the burst-mode blind equalizer acquirer of one PON port of a coherent OLT receiver. For each 25 GBd DP-QPSK upstream burst it captures the 256-symbol preamble into a ping-pong buffer, loads the ONU's stored taps, and replays the preamble up to eight times through a 2x2 butterfly of complex 7-tap FIRs: constrained CMA first, free CMA once the smoothed MSE of both outputs is below a threshold, and decision-directed LMS in the last passes. The converged taps go to the payload equalizer on the east port and back to the tap store. It is one flat ASAP7 block of about 53,500 placed cells (45,400 synthesized) and seven SRAM macros, clocked at 1.0625 GHz, 531.25 MHz and 265.6 MHz (synchronous) and 781.25 MHz (capture, asynchronous).

![Routed layout](doc/layout.png)

**Status: signed off, release 1.1.** From a clean checkout at the release commit `818aa23`, `make signoff` rebuilds the block to GDS and the sign-off command gives SIGNOFF PASS, as does `signoff run --release`, and every own check passes (record `runs/release_1_1.rst`). Release 1.1 recovers the hold repair of release 1.0 at its causes: 2,856 hold buffers instead of 9,675, with the same limits and every target of the requirements still met, the macro clock pins now counted in the skew. The layout is the closure run's (`84e86f0`) to the byte, so the figures below hold for both runs. Later commits change only records and documents.

## Release 1.1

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

Sign-off figures are from `signoff run signoff/dogfish_beq.toml` on the release 1.1 database (commit `818aa23`, layout of the closure run at `84e86f0`), both modes, SS and FF with extracted parasitics and 5% OCV. The block is one flat level with no partition, so the sign-off command's timing is the flat timing of the whole block; no separate flat-timing run is needed. Own figures are from the project's scripts on the same database.

| Target (requirements item) | Limit | Measured | Source |
|---|---|---|---|
| Last tap word after the preamble, worst burst of the workload (1) | 4500 ns | 4430 ns | bench `workload` |
| Setup, both modes, SS (7) | >= 0 | +73.4 ps (function), +6.16 ns (shift) | sign-off |
| Hold, both modes, FF (7) | >= 0 | +15.3 ps (function), +15.3 ps (shift) | sign-off |
| Skew within each domain, registers and macro clock pins, SS / FF (7) | 80 ps | 53.4 ps / 34.3 ps (clk_cap), the worst at each corner | clock report |
| Skew between the synchronous clocks at crossing registers, macros and clock-gate enables, SS / FF (7, 9) | 80 ps | 44.3 / 24.3 ps, no crossing path ends at a gate | crossing report |
| Insertion delay, clk_fast and clk_cap, SS (7) | 350 ps | 259.3 and 179.3 ps | clock report |
| Insertion delay through a divider, SS (7) | 420 ps | 235.8 (clk_half), 238.6 (clk_quarter) ps | clock report |
| Port registers from their clock's mean, SS (design review B2) | 30 ps | -12.2 to +23.1 ps | clock report |
| Clock slew at a register, TT | 60 ps | 36.2 ps | clock report |
| SLVT share of cells (7) | 25% | 14.4% | SLVT check |
| Static IR drop per rail (7) | 2% | 1.57% (VDD), 1.32% (VSS) | sign-off |
| Starting utilization, core less keep-out (6) | 53% | 53.05% | floorplan check |
| Outline (locked goal) | 26,330 um2 | 26,324 um2, 185.0 x 142.3 um, fixed | sign-off |
| Placed cells | about 50,000 | 53,479 (45,406 synthesized), 2,856 of them hold buffers | SLVT check, sign-off, cell count |
| Router violations, DRC beyond the stock classes, LVS | 0 | 0, 0, clean | sign-off |

Power at TT on the workload is 42.4 mW, of which the macros take 25.6 mW (an estimate, from typical-only views). The requirements' item 9 reports come with the hand-off views (`make handoff`, folder `crossings/`): every path between the three synchronous clocks with its slack and any exception's reason (there is none between them), and the skew at the registers and gates of those paths, both corners. Their summary for the release 1.1 database, per clock pair and corner, is `doc/crossings.rst`, generated by `scripts/handoff_crossings.py` (`make crossings-doc`).

## Closed and open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), design review with the second reading's cases, the review of the RTL change after freeze and the review of the hold recovery (`doc/design_review.rst`), integration notes for eight instances (`doc/integration.rst`).
- Bit-exact reference model (`model/`), convergence study in the plan, and the generated cases (`tests/cases/`).
- RTL of every unit at full size, TAPS = 7, and the self-checking testbench (`tb/`), twelve runs, all passing; coverage 100% of lines (687) and of branches (287, release run); mutants caught at the bars (28 of 30 in all, 19 of 20 in control logic), and the descriptor-expiry mutant caught by the `pairing` run.
- Each reset alone in mid-traffic with an access in the first allowed cycle after it (`reset_fast`, `reset_cap`; testbench notes, Resets in traffic).
- Clock-gate enables from another clock registered in the gate's own clock, with a checker that finds them equal to the old enables at every edge (`make gate-enable-check`).
- Constraints by mode (`constraints/`), synthesis, fixed floorplan, power grid, scan insertion (16 chains), placement, clock tree, timing repair, routing, ECO and GDS stages (`flow/`), and the hand-off views with the item 9 reports, a check of the views against flat timing and a trial of eight instances (`make handoff`, `make check-views`, `make top-trial`).
- Hold recovery (release 1.1): 2,856 hold buffers against 9,675, with the memory hold margin derived from the kit's cells, macro clocks one tree level ahead of their leaves, chains ordered by clock leaf after the tree, and the north input registers on a branch of their own; the clock report counts the macro clock pins in each domain's skew, and the cell count tables the hold buffers by endpoint class and pass (`runs/hold_recovery.rst`).
- Own checks: floorplan and scan, four-state reset check, scan shift simulation of the routed netlist with the capture ports driven at every shift edge, clock report, crossing report, SLVT share, gate-enable check, cell count by kind with the hold buffers by endpoint class, survivor proofs, hand-off views; each is seen to fail on a bad input.

Open:
- Mutant survivors (`tb/README.rst`): the error gate's settle term is proved unobservable at the error unit's ports by a formal miter under rules that are proved in other units or read from the RTL. The clock divider's reset hold and a tap accumulator's reset value stay written arguments; their parts inside one unit are proved (`tb/formal/`), the step across units is not. The divider argument depends on the clk_cap frequency with a small margin.
- The unreached-branch case depends on the present timing: if the end of a pass moved by more than about 23 clk_half cycles, only the coverage check would show that the `reset_cap` sweep no longer reaches the branch.
- The timing views read hold at the scan inputs in shift up to 4.9 ps better than flat timing (6.9 ps on the final route), for a reason not found; the integration notes ask the top to keep 7 ps there. In shift mode only the scan ports are compared with flat timing. The view's clock-to-output arcs carry no on-chip variation, so the top must derate the instances.
- The trial of eight instances used ideal top wires, and no flat timing of the eight instances with their parasitics was run. The integrator's acceptance is outside this repository.
- 1,460 of the hold buffers serve the capture port registers: in function because `cap_data` may change right after the clk_cap mean (minimum input delay 0 ps), and in shift (893) because these registers take the shift clock through the clock mux about 25 ps after the mean of every register at FF. A shift-mode exception was refused by sign-off, and a faster shift branch broke detailed routing (runs, hold recovery).
- Setup repair after the new tree starts from -53.5 ps on the FIR adder tree, against -1.7 ps on release 1.0's tree; we did not find which change of the tree moved those paths. The SLVT share rose from 7.0% to 14.4% and setup slack at SS fell from +85.2 to +73.4 ps.
- The memory hold margin rests on the kit's own flops standing in for the memories, whose clock-to-output and setup are not scaled by corner (design review, M3).
- The skew within scan_clk in shift mode is measured by no report of ours: with `scan_en` held high the timer passes no clock edge through the clock gates. Sign-off's clocks check passes in both modes, and its own `clock_skew_ns` figure reads 73.9 ps, which it neither limits nor defines.
- Figures that rest on the SRAM macros' typical-only Liberty (macro paths at SS and FF, and the macros' share of power, 25.6 of 42.4 mW) are estimates.

RTL freeze: the RTL was frozen at `4d271f4`. The crossing report then required one change, which registers the gate enables (`7492d55`; Dogfish-BEQ plan, Clock-gate enables; Dogfish-BEQ design review, RTL change after freeze). The RTL is frozen again at `7492d55`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed layout, the floorplan and scan check, the four-state reset check, the gate-enable check and the survivor proofs, each with its failing case. `make signoff` rebuilds every stage to GDS and runs the whole sign-off and the project's own checks (about 80 minutes on four threads). `make handoff` then writes the views and the item 9 reports from that database, `make check-views` compares the views with flat timing, and `make top-trial` places and times eight instances.

The build needs the machine's `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, OpenROAD, OpenSTA, KLayout, Yosys with SymbiYosys, and the team's synthesis, layout, simulation and equivalence tools, whose versions and steps are listed in `tools/README.rst`. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dogfish_beq` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | testbench, four-state reset check, gate-enable checker, scan shift simulation, survivor proofs (`tb/formal/`) |
| `model/` | reference model, burst generator, convergence study, case generator |
| `tests/cases/` | generated bench cases, and a bad input for the floorplan check |
| `constraints/` | SDC by mode |
| `flow/` | layout flow settings and hooks |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and locked limits (pending items would stand in `signoff/pending`; there are none) |
| `tools/` | everything that names the team's tools |
| `doc/` | plan, interface, design review, integration notes, crossing table, layout picture |
| `runs/` | table of runs and a record of each run that decided something |
