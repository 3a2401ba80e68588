Release 1.0
===========

Release 1.0 is commit ``d98a9a0``. From a clean checkout at that commit we
ran ``make signoff`` on four threads, the sign-off command with
``--release`` beside it on the same database (its own output folder), and
then ``make handoff``, ``make check-views`` and ``make top-trial`` from that
database. The testbench at this commit carries the new ``pairing``,
``reset_fast`` and ``reset_cap`` phases and the survivor proofs, which the
closure run did not have. The RTL and the flow are those of the closure run,
and the layout came out the same to the byte (DEF sha256 ``223f56fabf1b``).

Verdicts
--------

::

   make signoff:            SIGNOFF PASS dogfish_beq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run --release:   SIGNOFF PASS dogfish_beq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_preamble_to_taps_ns=4430.3 bench_cycles=53015 synth_cells=45406 die_area_um2=26324 core_area_um2=24929 cell_area_um2=7822.1 wire_length_um=4.7582e+05 power_mw=42.53 period_ns=0.94118 setup_slack_ns=0.085203 hold_slack_ns=0.004238 timed_endpoints=24504 exceptions=8 excepted_endpoints=28 max_delays_ns=1.28

The record check compared 17 figures with ``runs/signoff.csv`` and passed.
Coverage reached 100% of lines and of branches, and the mutant check caught
28 of 30 in all and 19 of 20 in control logic, with the three survivors
that the testbench notes discuss.

``make signoff`` took 81 minutes and its own checks all passed on the
release database: clock report at SS, FF and TT, crossing report at SS and
FF (10,544 checks a corner, worst skew 57.1 ps at SS and 35.0 ps at FF, no
path ending at a gate), SLVT share 7.0%, floorplan and scan (53.05%
starting utilization, 16 chains traced), scan shift simulation (56,155
scan_out and 39,011 register checks, none failed), four-state reset check,
gate-enable check (all twelve runs, no mismatch), the five survivor proofs
(each failing first without its rule) and the cell count (59,865 placed
cells). Each check also failed on its bad input, as it must.

Hand-off
--------

``make handoff`` wrote the abstract, the timing views of both modes and
corners, the netlist, the sign-off parasitics, the pin order and the chain
list, and passed the hand-off check (543 pins, two views). Its item 9
reports passed at SS and FF on the sign-off parasitics (worst skew 57.3 and
35.0 ps), and ``make crossings-doc`` wrote their table into the documents.
``make check-views`` passed (no view optimistic beyond 3 ps, or the stated
7 ps at the scan inputs in shift), with the same table as on the closure
database, and ``make top-trial`` timed the eight instances at SS and FF with
no group of negative slack. The integration notes give these figures.

What stays open
---------------

- Two mutant survivors rest on written arguments whose cross-unit step is
  not proved: the clock divider's reset hold (its clock-unit part is proved,
  and the argument depends on the clk_cap frequency with a small margin) and
  a tap accumulator's reset value (the tap update's and the sequencer's
  parts are proved). The third, the error gate's settle term, is proved at
  the error unit's ports under rules proved in other units or read from the
  RTL.
- Hold in scan shift at FF is +4.2 ps at the capture data inputs, the
  thinnest figure in the block.
- The shift views read hold at the scan inputs up to 4.9 ps better than
  flat timing, for a reason not found, so the top must keep 7 ps there.
  Other ports are not compared in shift, and the views' clock-to-output arcs
  need the top's cell derate.
- The trial of eight instances used ideal top wires, and no flat timing of
  the eight instances with their parasitics was run.
- Figures that rest on the macros' typical-only views are estimates: macro
  paths at SS and FF, and 25.6 mW of the 42.5 mW.
