# Dogfish-BEQ

Dogfish-BEQ is the burst-mode blind equalizer acquirer of one PON port of a coherent OLT receiver. For each 25 GBd DP-QPSK upstream burst it captures the 256-symbol preamble into a ping-pong buffer, loads the ONU's stored taps, and replays the preamble up to eight times through a 2x2 butterfly of complex 7-tap FIRs: constrained CMA first, free CMA once the smoothed MSE of both outputs is below a threshold, and decision-directed LMS in the last passes. The converged taps go to the payload equalizer on the east port and back to the tap store. It is one flat ASAP7 block of about 61,000 placed cells (45,200 synthesized) and seven SRAM macros, clocked at 1.0625 GHz, 531.25 MHz and 265.6 MHz (synchronous) and 781.25 MHz (capture, asynchronous).

![Routed layout](doc/layout.png)

**Status: signed off.** `make signoff` rebuilds the block from a clean checkout to GDS and the sign-off command gives SIGNOFF PASS, with every own check passing. The figures below come from that run at commit `41bd8f9`, and a run at `aaf1f96` with the stronger `config` bench run gave the same figures and SIGNOFF PASS again (run record `runs/final_route.rst`); the RTL is frozen (see below).

## Targets and results

Sign-off figures are from `signoff run signoff/dogfish_beq.toml` on the routed database, both modes, SS and FF with extracted parasitics and 5% OCV. The block is one flat level with no partition, so the sign-off command's timing is the flat timing of the whole block; no separate flat-timing run is needed. Own figures are from the project's scripts on the same database.

| Target (requirements item) | Limit | Measured | Source |
|---|---|---|---|
| Last tap word after the preamble, worst burst of the workload (1) | 4500 ns | 4430 ns | bench `workload` |
| Setup, both modes, SS (7) | >= 0 | +73.4 ps (function), +6.20 ns (shift) | sign-off |
| Hold, both modes, FF (7) | >= 0 | +14.5 ps (function), +8.8 ps (shift) | sign-off |
| Skew within each domain, SS / FF (7) | 80 ps | 34.4 ps (clk_fast) / 21.5 ps (clk_half), the worst at each corner | clock report |
| Skew between the synchronous clocks at crossing registers, SS / FF (7, 9) | 80 ps | 54.1 / 35.9 ps | crossing report |
| Insertion delay, clk_fast and clk_cap, SS (7) | 350 ps | 263.3 and 175.3 ps | clock report |
| Insertion delay through a divider, SS (7) | 420 ps | 233.6 (clk_half), 248.5 (clk_quarter) ps | clock report |
| Port registers from their clock's mean, SS (design review B2) | 30 ps | -11.1 to +27.2 ps | clock report |
| Clock slew at a register, TT | 60 ps | 30.7 ps | clock report |
| SLVT share of cells (7) | 25% | 8.4% | SLVT check |
| Static IR drop per rail (7) | 2% | 1.57% (VDD), 1.37% (VSS) | sign-off |
| Starting utilization, core less keep-out (6) | 53% | 53.1% | floorplan check |
| Placed cells | about 50,000 | 61,184 (45,156 synthesized) | SLVT check, sign-off |
| Router violations, DRC beyond the stock classes, LVS | 0 | 0, 0, clean | sign-off |

Clock-gate enables that a crossing path reaches take their gate's clock ahead of the gate's own registers: -113.2 ps at SS and -69.1 ps at FF from the launching register, with at least 522 ps of setup slack at SS and 109 ps of hold slack at FF. The crossing report lists them apart from the register skew, because a gate enable is a gating check rather than a register of the crossing. Power at TT on the workload is 42.5 mW. The requirements' item 9 reports are `make crossing-report` (every path between the three synchronous clocks with its slack and any exception's reason, and the skew at the crossing registers, both corners).

## Closed and open

Closed:
- Specification (`doc/plan.rst`, `doc/interface.rst`), design review with the second reading's cases (`doc/design_review.rst`), integration notes (`doc/integration.rst`).
- Bit-exact reference model (`model/`), convergence study in the plan, and the generated cases (`tests/cases/`).
- RTL of every unit at full size, TAPS = 7, and the self-checking testbench (`tb/`), twelve runs, all passing; coverage 100% of lines and 99.6% of branches; mutants caught at the bars (28 of 30 in all, 18 of 20 in control logic).
- Constraints by mode (`constraints/`), synthesis, floorplan, power grid, scan insertion (16 chains), placement, clock tree, timing repair, routing, ECO and GDS stages (`flow/`), and the hand-off views (`make handoff`).
- Own checks: floorplan and scan, four-state reset check, scan shift simulation of the routed netlist, clock report, crossing report, SLVT share, hand-off views; each is seen to fail on a bad input.

Open:
- The hand-off views have not been taken by a top level yet; the integrator's acceptance for all eight instances is outside this repository.
- Clock-gate enables reached by crossing paths: the gate takes its clock about 110 ps ahead of its own registers, so the enable sees -113.2 ps of skew from the launching register at SS (-69.1 ps at FF), beyond 80 ps if a gate counts as a crossing register. The crossing report lists them apart as clock-gating checks, each with at least 522 ps of setup slack at SS; the layout is unchanged for them.
- Mutant survivors (`tb/README.rst`): descriptor expiry allowed in a cycle that sees a new bank moves one expiry by one clk_quarter cycle, and no case yet ties that to a result at every timing corner of the model. Three more survive with a written argument, not a proof, that no port can differ under legal stimulus: the clock divider's reset hold for an `rst_n` pulse of the specified length, the error unit's gate-enable settle term, and a reset value of a tap accumulator that every burst loads before use. The step-code survivor of the final route is now caught by the `config` run.
- One branch is never reached: a capture reset seen at the end of the last pass of a burst (`beq_sequencer`, the state change to idle in the run state).
- Figures that rest on the SRAM macros' typical-only Liberty (macro paths at SS and FF, and the macros' share of power) are estimates.

RTL freeze: the RTL is frozen at commit `4d271f4`. A later RTL change needs a reason from a report, a review or a failing test.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed layout, the floorplan and scan check, and the four-state reset check with its failing case. `make signoff` rebuilds every stage to GDS and runs the whole sign-off and the project's own scripts.

The build needs the machine's `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, OpenROAD and KLayout, and the team's synthesis, layout, simulation and equivalence tools, whose versions and steps are listed in `tools/README.rst`. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dogfish_beq` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | testbench, four-state reset check, scan shift simulation |
| `model/` | reference model, burst generator, convergence study, case generator |
| `tests/cases/` | generated bench cases, and a bad input for the floorplan check |
| `constraints/` | SDC by mode |
| `flow/` | layout flow settings and hooks |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and locked limits (pending items would stand in `signoff/pending`; there are none) |
| `tools/` | everything that names the team's tools |
| `doc/` | plan, interface, design review, integration notes, layout picture |
| `runs/` | table of runs and a record of each run that decided something |
