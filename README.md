# Dogfish-BEQ

Dogfish-BEQ is the burst-mode blind equalizer acquirer of one PON port of a coherent OLT receiver. For each 25 GBd DP-QPSK upstream burst it captures the 256-symbol preamble into a ping-pong buffer, loads the ONU's stored taps, and replays the preamble up to eight times through a 2x2 butterfly of complex 7-tap FIRs. Constrained CMA runs first, free CMA once the smoothed MSE of both outputs is below a threshold, and decision-directed LMS in the last passes. The converged taps go to the payload equalizer on the east port and back to the tap store. It is one flat ASAP7 block of about 54,200 placed cells (45,500 synthesized) and seven SRAM macros, clocked at 1.0625 GHz, 531.25 MHz and 265.6 MHz (synchronous) and 781.25 MHz (capture, asynchronous).

<img src="doc/layout.png" width="320" alt="Routed layout">

*Routed layout of release 1.6 (`make docs` on the release run's database). The PLL keep-out at the southeast corner is left to the top.*

## Targets and results

Release 1.6 is built from its RTL through the whole flow. Its figures are from `make signoff` from a clean checkout at `18d9321` under signoff 1.6d (layout DEF sha256 `9888731e268a`), both modes, SS and FF with extracted parasitics and 5% OCV, and from the project's own checks on it and `make docs` in the same checkout at `e3aabee` (run records, Release 1.6). The block is one flat level with no partition, so the sign-off command's timing is the flat timing of the whole block.

| Target (requirements item) | Limit | Measured | Source |
|---|---|---|---|
| Last tap word after the preamble, worst burst of the workload (1) | 4500 ns | 4430 ns | bench `workload` |
| Setup, both modes, SS (7) | >= 0 | +112.4 ps (function), +6.22 ns (shift) | sign-off |
| Hold, both modes, FF (7) | >= 0 | +13.6 ps (function), +8.7 ps (shift) | sign-off |
| Skew within each domain, registers and macro clock pins, SS / FF (7) | 80 ps | 44.2 ps (clk_quarter) / 23.2 ps (clk_cap), the worst at each corner | clock report |
| Skew within scan_clk in shift, registers and macro clock pins, SS / FF (7) | 80 ps | 49.7 ps / 31.2 ps (38.0 ps / 16.6 ps among the registers) | clock report |
| Skew between the synchronous clocks at every pair of launch and capture register of every crossing path, SS / FF (7, 9) | 80 ps | 35.7 / 16.6 ps, 12,500 pairs at each corner, no crossing path ends at a gate | crossing report on the sign-off parasitics |
| Insertion delay, clk_fast and clk_cap, SS (7) | 350 ps | 265.1 and 171.6 ps | clock report |
| Insertion delay through a divider, SS (7) | 420 ps | 250.0 (clk_half), 265.3 (clk_quarter) ps | clock report |
| Port registers from their clock's mean, SS (design review B2) | 30 ps | -7.7 to +26.8 ps | clock report |
| Clock slew at a register, TT | 60 ps | 26.7 ps | clock report |
| SLVT share of cells (7) | 25% | 10.1% | SLVT check |
| Static IR drop per rail (7) | 2% | 0.69% (VDD, 4.82 mV), 0.62% (VSS, 4.31 mV) at TT | sign-off, drop split |
| Static IR drop per rail at SS, 0.63 V, 100 C (7) | 2% | 0.69% (VDD, 4.32 mV), 0.61% (VSS, 3.85 mV) | drop at SS (own) |
| The block's share of that drop, per rail (7, shared between levels) | 1.0% | 0.69% (VDD), 0.62% (VSS) at TT; 0.69% (VDD), 0.61% (VSS) at SS | drop split, drop at SS |
| Starting utilization, core less keep-out (6) | 53% | 53.05% | floorplan check |
| PLL keep-out, southeast (6) | a fifth of the width, square | 37.044 um square, no shape on any GDS layer, no obstruction or pin in the abstract, no cell, strap or signal wire | GDS keep-out, hand-off and floorplan checks |
| Outline (locked goal) | 26,330 um2 | 26,324 um2, 185.0 x 142.3 um, fixed | sign-off |
| Placed cells | about 50,000 | 53,528, of which 2,484 hold buffers (release 1.5: 54,162 and 3,485) | sign-off, cell count by kind |
| Router violations, DRC beyond the stock classes, LVS | 0 | 0, 0, clean | sign-off |

Power at TT on the workload is 42.2 mW (42.228 mW), of which the macros take 25.6 mW. It is an estimate from typical-only views, with sign-off's 1.5 and 0.8 mW added to each macro's own power, where the requirements give 8.4 mW for IR analysis, so the drop is overstated. The item 9 crossing reports come with the hand-off views (`make handoff`, folder `crossings/`), and their summary is `doc/crossings.rst`.

## Status

**Release 1.6 is signed off: SIGNOFF PASS, 28 checks in `make signoff` and 29 with `--release`.** From a clean checkout at `18d9321`, under signoff 1.6d, `make signoff SIGNOFF_ARGS=--record` built the block from its RTL to GDS (layout DEF sha256 `9888731e268a`), gave SIGNOFF PASS with 28 checks, and ran every own check, all of which passed; `signoff run --release` then passed with 29 checks, its record check against the figures just recorded among them. `make docs` wrote the hand-off views, the item 9 reports, the views check and the top trial from that database. CI passed at `374defb` (ten steps, 12 minutes, on a clean clone with an empty HOME), and before at `249bca2`; the commits after `374defb` change only records. The record is `runs/release_1_6.rst`.

Release 1.6 carries release 1.5's packet type 5 in its RTL, mends three defects of the RTL, and measures the item 9 skew at every pair of crossing registers:

- A time base set empties the descriptor queue and counts its descriptors as missed. A set that moved the base back used to leave the old descriptors ahead of the new base, where they neither paired nor expired, so `mac_ready` stayed low and every later burst was lost (case `time_base_back`).
- A write-back after a time base set executed since its bank was paired leaves the ONU's age long, since its burst time is in the old base (design review E10, case `age_after_set`).
- `mac_ready` and `tap_valid` are low from the first `clk_fast` edge of reset whatever the power-up state. The fast clock gate's enable register could power up low, so the first edge did not reach the port registers (power-up reset check, now from the first edge).
- The crossing report times every pair of launch and capture register for setup and hold, 12,500 pairs at each corner where the old report compared each of 3,494 capture registers with the start of its worst setup path only.

Release 1.5, the same packet type made as an ECO on release 1.4's database, stays not signed off: its configuration leaves the equivalence item open, as a fault of the command (`signoff/pending`, run records, ECO 1.5). Its scripts stay in the tree and run with the Makefile of `e019ddf` (`eco/README.rst`). Release 1.6's own equivalence item, between its synthesized netlist and the RTL, passes.

## Releases

| Release | Commit | Layout DEF sha256 | Change | Record |
|---|---|---|---|---|
| 1.6 | `18d9321`, hand-off at `e3aabee` | `9888731e268a` | built from RTL: packet type 5, a time base set empties the queue, age long after a set, port outputs low from the first edge of reset, crossing skew at every register pair | `runs/releases.rst`, `runs/release_1_6.rst` |
| 1.5 (not signed off: one tool item open) | `c348f2e` (earlier runs `88b48d8`, `ff8a76b`), hand-off at `8b9f555` | `2874dca153a8` | packet type 5, invalidate all, as an ECO of 73 cells on release 1.4 | `runs/releases.rst`, `runs/release_1_5.rst`, `runs/eco_1_5.rst` |
| 1.4 | `56f92df` | `cddc6272dc8c` | PLL keep-out left to the top in the abstract and GDS, PLL placeholders in the trial, SLVT share 7.2% | `runs/releases.rst`, `runs/release_1_4.rst` |
| 1.3 | `3e66285` | `e5a0219041c4` | views agree with flat timing at every port, port cells, drop at SS | `runs/releases.rst`, `runs/release_1_3.rst` |
| 1.2 | `5ab30b0` | `fb936755aa1a` | power grid rebuilt where the drop arose | `runs/releases.rst`, `runs/release_1_2.rst` |
| 1.1 | `818aa23` | `37474722cbaf` | hold recovery, 9,675 hold buffers down to 2,856 | `runs/releases.rst`, `runs/release_1_1.rst` |
| 1.0 | `d98a9a0` | `223f56fabf1b` | every target signed off at SS and FF | `runs/releases.rst`, `runs/release.rst` |

## Closed and open

Closed:
- Specification, interface, design review and integration notes for eight instances (`doc/`), and the reference model, convergence study and generated cases (`model/`, `tests/cases/`). The interface note gives the reset timing as inputs timed to their own clocks, and the latencies and same-cycle rules that a checker needs: packet execution, pairing, tap load and result cycles, a configuration write or a time base set in a tap load's cycle, and `cap_rst_n` just after a last beat.
- RTL of every unit at full size, TAPS = 7, and the self-checking testbench (`tb/`). Twelve locked runs pass with 100% line and branch coverage (release run), 28 of 30 mutants are caught (19 of 20 in control logic), and each reset is tested alone in mid-traffic (`reset_fast`, `reset_cap`). The registered clock-gate enables are checked against the old ones at every edge (`make gate-enable-check`).
- Five generated cases beyond the locked twelve run in a copy of the locked bench with their names added (`tb/beq_added_tb.sv`), as the sign-off configuration's extra bench and in `make new-cases`: `invalidate_all`, `lost_count`, `saturation`, `time_base_back` and `age_after_set`. Each change's case fails on the RTL of the release before it (release 1.4's and 1.5's, kept as patches in `tests/cases/`).
- Reset checks: four states from unknown registers, and from eight random power-up states with `mac_ready` and `tap_valid` low from the first edge of reset, on the RTL and on the routed netlist (`make xcheck`, `make powerup-check`, `make xcheck-netlist`). Release 1.5's RTL fails the power-up check from three of the eight states.
- Constraints by mode, the flow to GDS with 16 scan chains, and the hand-off views with the item 9 reports.
- Hold recovery (release 1.1), power grid (release 1.2), views within 3 ps of flat timing at every port (release 1.3), and the PLL keep-out left to the top, checked on the abstract, the GDS and a trial with a PLL in every keep-out (release 1.4).
- Own checks, each seen to fail on a bad input; the crossing report now fails on one tree register clocked 100 ps late, which the old report passed.

Open:
- Release 1.5's equivalence item (not release 1.6's): the sign-off command's check leaves six to nine product bits of the error unit undecided between the ECO netlist and the resynthesized patched RTL (`signoff/pending`, run records, ECO 1.5). Tried again under signoff 1.6d with the Makefile of `e019ddf` (six threads), it left six (run records, Release 1.6). The project's own proof stood in for it. Release 1.5 is not signed off.
- Mutant draws other than the default one. On release 1.6's RTL seed 2 catches 26 of 30 by the locked bench alone and 27 with the added cases, 17 and 18 of 20 in control logic; seed 4 catches 25 of 30 by the locked bench alone (83.3%, under the bar of 26) and 27 with the added cases, 19 of 20 in control logic (run records, Release 1.6). Of release 1.5's thirteen open probe survivors none has a new test (run records, ECO 1.5).
- Mutant survivors of the default draw (`tb/README.rst`). The error gate's settle term is proved unobservable at its unit's ports by a formal miter, under rules proved elsewhere or read from the RTL. The divider's reset hold and a tap accumulator's reset value stay written arguments, with only their parts inside one unit proved (`tb/formal/`), and the divider argument depends on the clk_cap frequency with a small margin.
- The generated cases do not drive a time base set in the exact cycle of a tap load, whose side the timing corners disagree on; the interface note gives its outcome, and the RTL takes the age before the set and leaves the age long.
- The unreached-branch case depends on the present timing. If a pass ended about 23 clk_half cycles later, only the coverage check would show that the `reset_cap` sweep misses the branch.
- The views' clock-to-output arcs carry no on-chip variation, so the top must derate the instances (integration notes). Release 1.6's views are within 1.9 ps of flat timing at every port.
- The trial of eight instances has no top buffers, clock tree or grid, its top parasitics are the router's estimate, and its PLL is a placeholder with an ideal output. A placer that checks overlap by bounding box must be told to let the PLL into the corner (integration notes, Placement and orientation). Acceptance at the top is outside this repository.
- Hold buffers serve the capture port registers, because `cap_data` may change right after the clk_cap mean (minimum input delay 0 ps) and, in shift, because the clock mux clocks them last. A shift-mode exception (refused by sign-off), a faster shift branch and other mux repeaters all failed (run records, hold recovery and power grid).
- Release 1.6's signal pins were placed again along their edges by the new run: against release 1.4's layout, which release 1.5 kept, 491 of 543 moved, by up to 105 um, while every pin stays on its edge and layer and the constraints are unchanged. The top must take the new pin order with the new views (integration notes, Release 1.6). The flow does not hold pins to an earlier release's positions.
- The port register branches of the tree are balanced at placement parasitics with a fixed allowance of 20 ps for their routed wires, measured on two builds. Another floorplan may need another allowance, which the clock report would show.
- The memory hold margin rests on the kit's flops standing in for the memories, whose timing is not scaled by corner (design review, M3).
- The drop at SS is the project's own figure, and sign-off judges TT only. The top must feed every M9 strap at most about 35 um apart (integration notes, Floorplan and supply).
- Figures that rest on the macros' typical-only Liberty (macro paths at SS and FF, their 25.6 of 42.2 mW, the drop) are estimates.

The RTL was frozen at `4d271f4` and again at `7492d55` after the gate enables were registered (Dogfish-BEQ design review, RTL change after freeze). Release 1.6 changes it for packet type 5 and the three mends above.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed layout, the floorplan and scan check, the four-state reset check, the gate-enable check, the survivor proofs, the power-up reset check and the five added cases, each with its failing case. `make signoff` rebuilds every stage to GDS and runs the whole sign-off and the project's own checks, the clock and crossing reports, the drop split by layer, the drop at SS and the reset checks on the routed netlist among them. `make docs` then writes the hand-off views with the item 9 reports (`make handoff`), compares the views with flat timing at every port (`make check-views`), places eight instances with a PLL placeholder in each keep-out, routes the top's wires and times the top flat and through the views (`make top-trial`), and writes the crossing table, the layout picture and the drop map of the documents.

The build needs the machine's `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, OpenROAD, OpenSTA, KLayout, Yosys with SymbiYosys, and the team's synthesis, layout, simulation and equivalence tools, whose versions and steps are listed in `tools/README.rst`. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dogfish_beq` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | testbench, the copy of it that runs the added cases, reset check (four states and from random power-up states), gate-enable checker, scan shift simulation, survivor proofs (`tb/formal/`) |
| `model/` | reference model, burst generator, convergence study, case generator |
| `tests/cases/` | generated bench cases, the RTL of releases 1.4 and 1.5 as patches for the added cases' bad runs, and the bad inputs of the own checks (among them release 1.1's grid for the drop split) |
| `constraints/` | SDC by mode |
| `flow/` | layout flow settings and hooks |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration of the block, locked limits, and release 1.5's ECO configuration with its one tool item in `pending` |
| `eco/` | release 1.5's ECO: the patch, the netlist change and the commit at which they run |
| `tools/` | everything that names the team's tools |
| `doc/` | plan, interface, design review, integration notes, crossing table, layout picture and drop map |
| `runs/` | table of runs, the releases, and a record of each run that decided something |
