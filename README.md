# Dogfish-BEQ

Dogfish-BEQ is the burst-mode blind equalizer acquirer of one PON port of a coherent OLT receiver. For each 25 GBd DP-QPSK upstream burst it captures the 256-symbol preamble into a ping-pong buffer, loads the ONU's stored taps, and replays the preamble up to eight times through a 2x2 butterfly of complex 7-tap FIRs. Constrained CMA runs first, free CMA once the smoothed MSE of both outputs is below a threshold, and decision-directed LMS in the last passes. The converged taps go to the payload equalizer on the east port and back to the tap store. It is one flat ASAP7 block of about 54,200 placed cells (45,500 synthesized) and seven SRAM macros, clocked at 1.0625 GHz, 531.25 MHz and 265.6 MHz (synchronous) and 781.25 MHz (capture, asynchronous).

<img src="doc/layout.png" width="320" alt="Routed layout">

*Routed layout of release 1.5 (`make eco-docs` on the release run's ECO database). The PLL keep-out at the southeast corner is left to the top.*

## Targets and results

Release 1.5 adds MAC packet type 5 (invalidate all ONUs) as an ECO on the routed release 1.4 database. Its figures are from the ECO's sign-off configuration (`signoff/dogfish_beq_eco.toml`, run in the patched copy) on the ECO database (layout DEF sha256 `2874dca153a8`), in `make signoff` from a clean checkout at `c348f2e` under signoff 1.6d (the same figures as the release runs at `88b48d8` and `ff8a76b`), both modes, SS and FF with extracted parasitics and 5% OCV, and from the project's scripts on the same database at `c348f2e` (run records, Release 1.5). The block is one flat level with no partition, so the sign-off command's timing is the flat timing of the whole block. Every figure below equals release 1.4's unless the table gives both.

| Target (requirements item) | Limit | Measured | Source |
|---|---|---|---|
| Last tap word after the preamble, worst burst of the workload (1) | 4500 ns | 4430 ns | bench `workload` |
| Setup, both modes, SS (7) | >= 0 | +70.1 ps (function), +6.16 ns (shift) | sign-off (ECO) |
| Hold, both modes, FF (7) | >= 0 | +13.8 ps (function), +13.8 ps (shift) | sign-off (ECO) |
| Skew within each domain, registers and macro clock pins, SS / FF (7) | 80 ps | 53.5 ps / 32.6 ps (clk_cap), the worst at each corner | clock report |
| Skew within scan_clk in shift, registers and macro clock pins, SS / FF (7) | 80 ps | 64.0 ps / 33.9 ps (57.8 ps / 33.9 ps among the registers) | clock report |
| Skew between the synchronous clocks at crossing registers, macros and clock-gate enables, SS / FF (7, 9) | 80 ps | 43.3 / 24.1 ps, 6,988 checks a corner (6,986 in release 1.4), no crossing path ends at a gate | crossing report |
| Insertion delay, clk_fast and clk_cap, SS (7) | 350 ps | 259.7 and 168.9 ps | clock report |
| Insertion delay through a divider, SS (7) | 420 ps | 264.5 (clk_half), 231.1 (clk_quarter) ps | clock report |
| Port registers from their clock's mean, SS (design review B2) | 30 ps | -8.9 to +24.0 ps | clock report |
| Clock slew at a register, TT | 60 ps | 42.9 ps | clock report |
| SLVT share of cells (7) | 25% | 7.2% (3,894 of 54,162) | SLVT check |
| Static IR drop per rail (7) | 2% | 0.53% (VDD, 3.74 mV), 0.48% (VSS, 3.35 mV) at TT | sign-off (ECO) |
| Static IR drop per rail at SS, 0.63 V, 100 C (7) | 2% | 0.54% (VDD, 3.40 mV), 0.48% (VSS, 3.05 mV) | drop at SS (own) |
| The block's share of that drop, per rail (7, shared between levels) | 1.0% | 0.53% (VDD), 0.48% (VSS) at TT; 0.54% (VDD), 0.48% (VSS) at SS | drop split, drop at SS |
| Starting utilization, core less keep-out (6) | 53% | 53.05% | floorplan check |
| PLL keep-out, southeast (6) | a fifth of the width, square | 37.044 um square, no shape on any GDS layer, no obstruction or pin in the abstract, no cell, strap or signal wire | GDS keep-out, hand-off and floorplan checks |
| Outline (locked goal) | 26,330 um2 | 26,324 um2, 185.0 x 142.3 um, fixed | sign-off |
| Placed cells | about 50,000 | 54,162 (release 1.4: 54,089, of which 3,485 hold buffers) | SLVT check, sign-off |
| ECO: cells added, removed, moved; nets routed again (goals of the ECO) | 73, 0, 0; 240 | 73, 0, 0; 150 | sign-off (ECO, frozen) |
| ECO: release 1.4's placement, pins, pin order, outline and clock tree kept | all but the new register's sink | kept | sign-off (ECO, frozen) |
| Router violations, DRC beyond the stock classes, LVS | 0 | 0, 0, clean | sign-off |

Power at TT on the workload is 42.2 mW (42.155 mW, release 1.4 42.154 mW), of which the macros take 25.6 mW. It is an estimate from typical-only views, with sign-off's 1.5 and 0.8 mW added to each macro's own power, where the requirements give 8.4 mW for IR analysis, so the drop is overstated. The item 9 crossing reports come with the hand-off views (`make handoff`, folder `crossings/`), and their summary for release 1.5 is `doc/crossings.rst` (`make eco-docs`).

## Status

**Release 1.5 is not signed off; release 1.4 stays signed off.** From a clean checkout at `c348f2e` (and before at `ff8a76b`), under signoff 1.6d, `make signoff` rebuilt release 1.4's database (layout DEF sha256 `cddc6272dc8c`, as released), gave SIGNOFF PASS for it (28 checks, and 29 with `--release`), applied the ECO (DEF `2874dca153a8`, as in the first release run at `88b48d8`) and ran the ECO's own configuration: SIGNOFF OPEN, 27 checks passed, with one item open. That item is the equivalence check, which leaves 9 of 5,576 registers undecided under signoff 1.6d (6 in the first run; bits of the error unit's CMA product, which the ECO does not touch) and stands in `signoff/pending` as a fault of the command. `make eco-equivalence` stands in for it and proves the ECO netlist equal, register by register, to the patched RTL's word-level reference. With `--release` the ECO configuration fails on that item (run at `88b48d8`), since a release allows nothing open. Every own check passes on the ECO database at `c348f2e`, the new reset checks among them, and the hand-off targets on it at `8b9f555`. CI passed at `6db5004` (23 minutes; the later commits change only records). The record is `runs/release_1_5.rst`, the ECO's `runs/eco_1_5.rst`.

## Releases

| Release | Commit | Layout DEF sha256 | Change | Record |
|---|---|---|---|---|
| 1.5 (not signed off: one tool item open) | `c348f2e` (earlier runs `88b48d8`, `ff8a76b`), hand-off at `8b9f555` | `2874dca153a8` | packet type 5, invalidate all, as an ECO of 73 cells on release 1.4 | `runs/releases.rst`, `runs/release_1_5.rst`, `runs/eco_1_5.rst` |
| 1.4 | `56f92df` | `cddc6272dc8c` | PLL keep-out left to the top in the abstract and GDS, PLL placeholders in the trial, SLVT share 7.2% | `runs/releases.rst`, `runs/release_1_4.rst` |
| 1.3 | `3e66285` | `e5a0219041c4` | views agree with flat timing at every port, port cells, drop at SS | `runs/releases.rst`, `runs/release_1_3.rst` |
| 1.2 | `5ab30b0` | `fb936755aa1a` | power grid rebuilt where the drop arose | `runs/releases.rst`, `runs/release_1_2.rst` |
| 1.1 | `818aa23` | `37474722cbaf` | hold recovery, 9,675 hold buffers down to 2,856 | `runs/releases.rst`, `runs/release_1_1.rst` |
| 1.0 | `d98a9a0` | `223f56fabf1b` | every target signed off at SS and FF | `runs/releases.rst`, `runs/release.rst` |

## Closed and open

Closed:
- Specification, interface, design review and integration notes for eight instances (`doc/`), and the reference model, convergence study and generated cases (`model/`, `tests/cases/`).
- RTL of every unit at full size, TAPS = 7, and the self-checking testbench (`tb/`). Twelve runs pass with 100% line and branch coverage (release run), 28 of 30 mutants are caught (19 of 20 in control logic), and each reset is tested alone in mid-traffic (`reset_fast`, `reset_cap`). The registered clock-gate enables are checked against the old ones at every edge (`make gate-enable-check`).
- Constraints by mode, the flow to GDS with 16 scan chains, and the hand-off views with the item 9 reports.
- Hold recovery (release 1.1), power grid (release 1.2), views within 3 ps of flat timing at every port (release 1.3), and the PLL keep-out left to the top, checked on the abstract, the GDS and a trial with a PLL in every keep-out (release 1.4).
- The SLVT rise of release 1.3 is traced to the port-cell draw ahead of the tree stage's repair and fixed there: 7.2% (run records, SLVT 1.4).
- Own checks, each seen to fail on a bad input; the drop at SS now fails on release 1.1's grid at 1.93% / 1.45% of 0.63 V.
- Release 1.5 tests beyond the change, found by mutant draws with other seeds: generated cases of release 1.4's lost-preamble count through every bit of its Gray code (`lost_count`) and of stored taps at -2.0, whose mirrors the tap load saturates (`saturation`), both in the patched copy; a check that `mac_ready` and `tap_valid` are low during reset from eight random power-up states, on the patched RTL and the ECO netlist (`make powerup-check`, `make xcheck-netlist`), which catches a register left unclocked through the reset that four states cannot show; the reset check on the routed netlist for both databases; and the cell count by kind on the ECO database (`make eco-cell-kinds`). The interface note now gives a result's meet with an age tick and with a time base set in one cycle, as the RTL behaves.
- Release 1.5: packet type 5 specified (Dogfish-BEQ interface, MAC port and Shared resources), reviewed (design review, Invalidate all), modelled and tested by a generated case that drives every meet, and made as a scripted ECO on the routed release 1.4 database (`eco/`, `flow/function_eco.tcl`), with its own sign-off configuration, frozen table and goals. The hand-off views, the item 9 reports, the views check and the top trial come from the ECO database.

Open:
- Release 1.5's equivalence item: the sign-off command's check leaves six to nine product bits of the error unit undecided between the ECO netlist and the resynthesized patched RTL, and its budget cannot be raised; tried again on signoff 1.6d, it left nine (`signoff/pending`, run records, ECO 1.5). The project's own proof stands in. Until the command decides them, release 1.5 is not signed off.
- Mutant draws other than the default one: on the release 1.5 copy, seeds 2 to 4 left 16 survivors in release 1.4's logic, and seed 4 catches only 25 of 30 with the locked bench, under the bar of 26 (27 with the new cases, which do not count at a release). Three survivors now have better tests (`lost_count`, `saturation` and the power-up reset check). Thirteen stay open: seven argued unobservable, two that need a long counter, one outside the specification, and three without a test, two at a window or time-base edge closer than a case may place and one at a result in the cycle of an age tick (run records, ECO 1.5, Mutant draws with other seeds). The default draw took no mutant from the new logic; seed 2 took one, which the release 1.5 case catches.
- A burst that writes back after a time base set stores its old-base time with age 0 (design review, E10). This is release 1.4's behaviour and is not changed.
- Mutant survivors (`tb/README.rst`). The error gate's settle term is proved unobservable at its unit's ports by a formal miter, under rules proved elsewhere or read from the RTL. The divider's reset hold and a tap accumulator's reset value stay written arguments, with only their parts inside one unit proved (`tb/formal/`), and the divider argument depends on the clk_cap frequency with a small margin.
- The unreached-branch case depends on the present timing. If a pass ended about 23 clk_half cycles later, only the coverage check would show that the `reset_cap` sweep misses the branch.
- The views' clock-to-output arcs carry no on-chip variation, so the top must derate the instances (integration notes). The tree's first cells stand 12.8 um from clk_fast's pin, which left 1.3 ps of optimism at `scan_in[6]` on release 1.2's layout; release 1.5's views, like release 1.4's, are within 2.1 ps of flat timing at every port.
- The trial of eight instances has no top buffers, clock tree or grid, its top parasitics are the router's estimate, and its PLL is a placeholder with an ideal output. A placer that checks overlap by bounding box must be told to let the PLL into the corner (integration notes, Placement and orientation). Acceptance at the top is outside this repository.
- 1,564 hold buffers serve the capture port registers, because `cap_data` may change right after the clk_cap mean (minimum input delay 0 ps) and, in shift (804), because the clock mux clocks them last. A shift-mode exception (refused by sign-off), a faster shift branch and other mux repeaters all failed (run records, hold recovery and power grid).
- The hold buffers rose from 2,856 to 3,469 with release 1.2's grid, placement and trees (3,485 in release 1.4). The macro clock buffers hang a fixed number of tree levels above their leaf, and hanging them by timing gave worse skew and more buffers (run records, power grid).
- The memory hold margin rests on the kit's flops standing in for the memories, whose timing is not scaled by corner (design review, M3).
- The drop at SS is the project's own figure, and sign-off judges TT only. The top must feed every M9 strap at most about 35 um apart (integration notes, Floorplan and supply).
- Figures that rest on the macros' typical-only Liberty (macro paths at SS and FF, their 25.6 of 42.2 mW, the drop) are estimates.

The RTL was frozen at `4d271f4`. The crossing report then required one change, which registers the gate enables (`7492d55`; Dogfish-BEQ plan, Clock-gate enables; Dogfish-BEQ design review, RTL change after freeze), and the RTL is frozen again at `7492d55`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed layout, the floorplan and scan check, the four-state reset check, the gate-enable check and the survivor proofs, each with its failing case. `make signoff` rebuilds every stage to GDS and runs the whole sign-off and the project's own checks, the drop split by layer, the drop at SS and the reset check on the routed netlist among them, then applies the release 1.5 ECO in a patched copy of the project (`build/eco/src`) and runs the ECO's sign-off configuration, its equivalence proof and the own checks on the ECO database (1 hour 50 minutes on four threads in the release run). `make eco-docs` writes the hand-off views, the views check, the top trial, the crossing table, the layout picture and the drop map from the ECO database. CI also runs the ECO configuration's design and bench checks in the patched copy, the release 1.5 case and the two other new cases (`make eco-case`), and the power-up reset check (`make powerup-check`). `make ir-map` then draws the worse rail's drop from that run, and `make picture` the layout. `make handoff` then writes the views and the item 9 reports from that database, `make check-views` compares the views with flat timing at every port, and `make top-trial` places eight instances with a PLL placeholder in each keep-out, routes the top's wires and times the top flat and through the views. The layout checks of `make signoff` include `make gds-keepout`, which reads every layer of the GDS for shapes in the keep-out.

The build needs the machine's `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, OpenROAD, OpenSTA, KLayout, Yosys with SymbiYosys, and the team's synthesis, layout, simulation and equivalence tools, whose versions and steps are listed in `tools/README.rst`. Build output goes to `build/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dogfish_beq` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | testbench, reset check (four states, and from random power-up states in the release 1.5 copy), gate-enable checker, scan shift simulation, survivor proofs (`tb/formal/`) |
| `model/` | reference model, burst generator, convergence study, case generator |
| `tests/cases/` | generated bench cases, and the bad inputs of the own checks (among them release 1.1's grid for the drop split) |
| `constraints/` | SDC by mode |
| `flow/` | layout flow settings and hooks |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations (release 1.4's block and the release 1.5 ECO), locked limits, and `pending` with the ECO's one tool item |
| `eco/` | the release 1.5 patch (RTL, model, case, proof harness) and the ECO's netlist change |
| `tools/` | everything that names the team's tools |
| `doc/` | plan, interface, design review, integration notes, crossing table, layout picture and drop map |
| `runs/` | table of runs, the releases, and a record of each run that decided something |
