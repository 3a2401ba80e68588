# Dogfish-BEQ

Dogfish-BEQ is the burst-mode blind equalizer acquirer of one PON port of a coherent OLT receiver. For each 25 GBd DP-QPSK upstream burst it captures the 256-symbol preamble into a ping-pong buffer, loads the ONU's stored taps, and replays the preamble up to eight times through a 2x2 butterfly of complex 7-tap FIRs: constrained CMA first, free CMA once the smoothed MSE of both outputs is below a threshold, and decision-directed LMS in the last passes. The converged taps go to the payload equalizer on the east port and back to the tap store. It is one flat ASAP7 block of about 60,000 placed cells (45,400 synthesized) and seven SRAM macros, clocked at 1.0625 GHz, 531.25 MHz and 265.6 MHz (synchronous) and 781.25 MHz (capture, asynchronous).

![Routed layout](doc/layout.png)

**Status: signed off at the closure run.** `make signoff` rebuilds the block from a clean checkout to GDS, the sign-off command gives SIGNOFF PASS, and every own check passes, with every crossing endpoint, register or clock-gate enable, within 80 ps at SS and FF. The figures below come from that run at commit `d42927d` (run record `runs/closure.rst`). Release 1.0 is in preparation: its run follows at the release commit.

## Targets and results

Sign-off figures are from `signoff run signoff/dogfish_beq.toml` on the routed database, both modes, SS and FF with extracted parasitics and 5% OCV. The block is one flat level with no partition, so the sign-off command's timing is the flat timing of the whole block; no separate flat-timing run is needed. Own figures are from the project's scripts on the same database.

| Target (requirements item) | Limit | Measured | Source |
|---|---|---|---|
| Last tap word after the preamble, worst burst of the workload (1) | 4500 ns | 4430 ns | bench `workload` |
| Setup, both modes, SS (7) | >= 0 | +85.2 ps (function), +6.18 ns (shift) | sign-off |
| Hold, both modes, FF (7) | >= 0 | +15.0 ps (function), +4.2 ps (shift) | sign-off |
| Skew within each domain, SS / FF (7) | 80 ps | 34.3 ps (clk_fast) / 21.3 ps (clk_half), the worst at each corner | clock report |
| Skew between the synchronous clocks at crossing registers and clock-gate enables, SS / FF (7, 9) | 80 ps | 57.1 / 35.0 ps, no crossing path ends at a gate | crossing report |
| Insertion delay, clk_fast and clk_cap, SS (7) | 350 ps | 263.6 and 169.3 ps | clock report |
| Insertion delay through a divider, SS (7) | 420 ps | 225.0 (clk_half), 223.1 (clk_quarter) ps | clock report |
| Port registers from their clock's mean, SS (design review B2) | 30 ps | -10.7 to +25.6 ps | clock report |
| Clock slew at a register, TT | 60 ps | 36.2 ps | clock report |
| SLVT share of cells (7) | 25% | 7.0% | SLVT check |
| Static IR drop per rail (7) | 2% | 1.57% (VDD), 1.58% (VSS) | sign-off |
| Starting utilization, core less keep-out (6) | 53% | 53.05% | floorplan check |
| Outline (locked goal) | 26,330 um2 | 26,324 um2, 185.0 x 142.3 um, fixed | sign-off |
| Placed cells | about 50,000 | 59,865 (45,406 synthesized) | SLVT check, sign-off |
| Router violations, DRC beyond the stock classes, LVS | 0 | 0, 0, clean | sign-off |

Power at TT on the workload is 42.5 mW, of which the macros take 25.6 mW (an estimate, from typical-only views). The requirements' item 9 reports come with the hand-off views (`make handoff`, folder `crossings/`): every path between the three synchronous clocks with its slack and any exception's reason (there is none between them), and the skew at the registers and gates of those paths, both corners.

## Closed and open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), design review with the second reading's cases and the review of the RTL change after freeze (`doc/design_review.rst`), integration notes for eight instances (`doc/integration.rst`).
- Bit-exact reference model (`model/`), convergence study in the plan, and the generated cases (`tests/cases/`).
- RTL of every unit at full size, TAPS = 7, and the self-checking testbench (`tb/`), twelve runs, all passing; coverage 100% of lines (687) and of branches (287); mutants caught at the bars (28 of 30 in all, 19 of 20 in control logic), and the descriptor-expiry mutant caught by the `pairing` run.
- Each reset alone in mid-traffic with an access in the first allowed cycle after it (`reset_fast`, `reset_cap`; testbench notes, Resets in traffic).
- Clock-gate enables from another clock registered in the gate's own clock, with a checker that finds them equal to the old enables at every edge (`make gate-enable-check`).
- Constraints by mode (`constraints/`), synthesis, fixed floorplan, power grid, scan insertion (16 chains), placement, clock tree, timing repair, routing, ECO and GDS stages (`flow/`), and the hand-off views with the item 9 reports, a check of the views against flat timing and a trial of eight instances (`make handoff`, `make check-views`, `make top-trial`).
- Own checks: floorplan and scan, four-state reset check, scan shift simulation of the routed netlist, clock report, crossing report, SLVT share, gate-enable check, cell count by kind, survivor proofs, hand-off views; each is seen to fail on a bad input.

Open:
- Mutant survivors (`tb/README.rst`): the error gate's settle term is proved unobservable at the error unit's ports by a formal miter under rules that are proved in other units or read from the RTL. The clock divider's reset hold and a tap accumulator's reset value stay written arguments; their parts inside one unit are proved (`tb/formal/`), the step across units is not. The divider argument depends on the clk_cap frequency with a small margin.
- The unreached-branch case depends on the present timing: if the end of a pass moved by more than about 23 clk_half cycles, only the coverage check would show that the `reset_cap` sweep no longer reaches the branch.
- The timing views read hold at the scan inputs in shift up to 6.9 ps better than flat timing, for a reason not found; the integration notes ask the top to keep 7 ps there. In shift mode only the scan ports are compared with flat timing. The view's clock-to-output arcs carry no on-chip variation, so the top must derate the instances.
- The trial of eight instances used ideal top wires, and no flat timing of the eight instances with their parasitics was run. The integrator's acceptance is outside this repository.
- Figures that rest on the SRAM macros' typical-only Liberty (macro paths at SS and FF, and the macros' share of power) are estimates.

RTL freeze: the RTL was frozen at `4d271f4`. The crossing report then required one change, which registers the gate enables (`7492d55`, plan section Clock-gate enables, design review cases C1 to C7). The RTL is frozen again at `7492d55`.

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
