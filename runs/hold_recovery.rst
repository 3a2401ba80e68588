Hold recovery
=============

Release 1.0 placed 59,865 cells, and 9,675 of them were hold buffers (7,573
from the flow's repair after the tree and at global route, 2,102 from the
ECO). Every one of them switches with its data. This record follows the
causes of those cells, the fixes, the trials that judged them and the closure
run that signed off the result.

Before
------

``make cell-kinds`` now walks every hold buffer to the first register, macro
pin or port that it drives and counts it by that endpoint's class and by the
pass that added it. On the release 1.0 database, rebuilt from a clean
checkout at ``c08fd2b`` to the same DEF (sha256 ``223f56fabf1b``):

::

   endpoint class                              flow repair   ECO function      ECO shift     total
   buffer macro input                                1,571             12             51     1,634
   capture port register D                             475            140            624     1,239
   other D, FIR                                        408            177              1       586
   other D, capture                                     17             24             44        85
   other D, clocks                                       2              1              4         7
   other D, error                                        1              7              0         8
   other D, parser                                     121             76              6       203
   other D, replay                                      36             46              0        82
   other D, sequencer                                   12             12              0        24
   other D, tap output                                 122             59              0       181
   other D, tap update                                   8              6              0        14
   output port                                           1              0              0         1
   scan enable                                           0              1              0         1
   scan input, FIR                                   1,028            219              5     1,252
   scan input, capture                                  22              0              4        26
   scan input, clocks                                   26              7              0        33
   scan input, error                                   324             57             74       455
   scan input, parser                                   42             34             18        94
   scan input, replay                                   57              2             10        69
   scan input, sequencer                                87            107             55       249
   scan input, tap output                              268             71              4       343
   scan input, tap update                              157             16             51       224
   tap-store macro input                             2,788             72              5     2,865
   total                                             7,573          1,146            956     9,675

A hold buffer that reaches two endpoints at the same depth is counted at the
first in the database's net order. The capture class takes only the 258 port
registers. The 85 cells at other capture D pins feed ``write_data`` and one
synchronizer.

Causes and fixes
----------------

We read the hold paths of each class at FF with the hold buffers taken out
of the tree stage's database, in each mode.

- Memory inputs, 4,499 cells. The repair aimed every macro input at the
  view's 50 ps, 8 ps of uncertainty, 50 ps of memory margin and the flow's
  15 ps, against data that leaves a register about 36 ps after its clock.
  The margin was a round figure. Against the kit's own sequential cells the
  view's 50 ps covers FF and SS needs 31 ps more (Dogfish-BEQ plan, Hold at
  the memories). The repair now adds no uncertainty of its own at the
  macros, and the flow and the ECO stop if a macro input has under 31 ps of
  hold slack at SS. The macros also took their clock as late as their
  nearest leaf, and the tap store about 25 ps after the clk_half registers
  that feed it. Each macro clock buffer now hangs two repeater levels above
  that leaf, one tree level ahead of it.
- Scan inputs, 2,745 cells. A scan flop's QN reaches the next SI about 36 ps
  after its clock at FF, and the SI pin holds about 6 ps, so a hop inside
  one leaf has some 22 ps of hold slack. The chains were stitched by
  location before the tree, so a hop often went from an early leaf to a late
  one, up to 58 ps later in the hold check with its derates (clk_half tap
  update into the east port registers).
  After the tree each chain is now stitched again leaf by leaf from the
  latest arrival to the earliest (plan, Scan chain order). No lock-up latch
  was needed.
- Capture port registers, 1,239 cells. 624 came from the ECO's scan shift
  pass alone. In shift these registers take the shift clock through the
  clock mux, 25 ps after the mean of all registers at FF, while the ports
  count from that mean. We first dropped the shift-mode hold check at their
  258 D pins, since ``scan_en`` holds every flop on SI there. Sign-off
  refused it (below), so the check stays and the ECO repairs it. The
  functional check needs the other 615 cells because ``cap_data`` may change
  right after the clk_cap mean (minimum input delay 0 ps), a cause we can't
  remove without easing a constraint. The shift part would need a faster
  shift branch to the mux, which broke detailed routing in a trial (below).
- Other D pins, 1,190 cells. The parser's 203 are the north input registers,
  which sat about 12 ps after the clk_fast mean at FF on the output
  registers' branch. They now have a branch of their own, 12 to 24 ps ahead
  of the mean at SS. The tap output's 181 come from the 52 ps, in the hold
  check with its derates, between the sequencer's clk_quarter leaves and the
  east port registers. The FIR's 586 are clk_half to clk_fast crossings into the operand registers, where
  clk_fast lands about 16 ps after clk_half at FF although the trunks are
  balanced at SS. Both stay: the trunk balance is set on the late SS
  arrivals, where setup binds.

Trials
------

Each idea was judged at the tree and global route stages by the tree stage's
new hold table (endpoints below the 15 ps margin before repair) and then
taken to the ECO. Placement was the same in every trial (DEF sha256
``9829c653fdc4``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Endpoints below margin before repair
     - Hold cells
     - Placed cells
     - Setup WNS after the ECO
   * - release 1.0 rebuilt
     - (not reported)
     - 9,675
     - 59,865
     - +75.0 ps
   * - memory margin, chain order, shift exception, input branch one tolerance late
     - 1,175
     - 4,003
     - 53,675
     - +67.3 ps
   * - as above, macros one level ahead, input branch ahead of the mean
     - 523
     - 1,965
     - 52,353
     - +41.8 ps
   * - as above, without the shift-mode exception
     - 523
     - 2,879
     - 53,267
     - +41.8 ps
   * - as above, shift branch on trunk buffers and the trunk rule
     - 523
     - not reached
     - not reached
     - detailed route left 3 violations, one a short
   * - as above, without the trunk shift branch, only the port buffer moved at a chain's end (``84e86f0``)
     - 523
     - 2,856
     - 53,479
     - +55.5 ps

The setup figures are the ECO's own, on its extraction and both corners. In
the second trial the worst setup path moved to the error unit's accumulators
on clk_half, by the data path's repair, not by the clock (the clock path to
that register changed by under 5 ps). It is signed off below with the
figure that sign-off gives.

A first try of the second trial also made each macro clock buffer's driver as
strong as a branch buffer, as the flow did before at one level. Two levels
up that driver can be a register leaf, which would then run early, so the
driver now keeps its size.

The shift branch to the clock mux was then given trunk buffers and the
trunk's wide rule, to bring the capture registers nearer the mean in shift.
Detailed routing left three violations and the ECO's extraction stopped on
a short, so the branch keeps its branch buffers.

The first closure run, at ``9f2734d``, failed sign-off's equivalence and
RTL checks (283 registers and one tap-store input differ) and, with them,
the workload on the final netlist for power and drop. On chains 6, 11 and 14
a repair buffer between the chain's old last register and the scan_out port
buffer also drove functional logic, and the reordering had moved that
buffer's input to the new last register. Only the port buffer moves now,
and the flow stops if the scan_out net has another load. The equivalence
check then passed on the rebuilt database (``--only equiv``, 66 s), and the
closure run was started again at ``84e86f0``. CI's equivalence check reads
the placed netlist, before the reordering, and the scan shift simulation
tests shift alone, so only sign-off's checks of the final netlist found it.

The shift-mode exception at the capture port registers was taken through
the sign-off command's timing checks on the second trial's database
(``--only sdc,constrained,exceptions,clocks,slack``). Slack, clocks,
exceptions and sdc passed; constrained failed:

::

   FAIL  constrained  18 of 19 items passed, 986 s
           fail port_hold: 258 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): cap_data[0], cap_data[100], cap_data[101], cap_data[102], cap_data[103] and 253 more

Sign-off keeps the hold check of every clocked port, so the exception was
taken out before the closure run. The scan shift simulation keeps driving the
capture ports at every shift edge, with its bad case.

Closure
-------

Closure run
-----------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at ``84e86f0``
on four threads, 73 minutes in all: SIGNOFF PASS (28 checks passed; record
not applicable while it is written), and every own check passed with its
bad case failing as it must.

::

   SIGNOFF PASS dogfish_beq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_preamble_to_taps_ns=4430.3 bench_cycles=53015 synth_cells=45406 die_area_um2=26324 core_area_um2=24929 cell_area_um2=7305.6 wire_length_um=4.3732e+05 power_mw=42.382 period_ns=0.94118 setup_slack_ns=0.073426 hold_slack_ns=0.015277 timed_endpoints=24504 exceptions=8 excepted_endpoints=28 max_delays_ns=1.28

Hold cells by class after the recovery (``make cell-kinds`` on the closure
database, DEF sha256 ``37474722cbaf``):

::

   endpoint class                              flow repair   ECO function      ECO shift     total
   endpoint class                              flow repair   ECO function      ECO shift     total
   buffer macro input                                   12              1              0        13
   capture port register D                             525             42            893     1,460
   other D, FIR                                        216            158              0       374
   other D, capture                                      0              0              9         9
   other D, clocks                                       2              2              3         7
   other D, error                                        1              4              2         7
   other D, parser                                     100             74              3       177
   other D, replay                                       2             11              0        13
   other D, sequencer                                    0              0              1         1
   other D, tap output                                  57             13              2        72
   other D, tap update                                   7              3              0        10
   output port                                           1              0              0         1
   scan enable                                           1              0              0         1
   scan input, FIR                                       5              0              0         5
   scan input, capture                                   0              0              3         3
   scan input, clocks                                    1              1              0         2
   scan input, error                                     6              3              1        10
   scan input, parser                                    6              7              0        13
   scan input, replay                                    7              0              1         8
   scan input, sequencer                                13             14              4        31
   scan input, tap output                               22             21              2        45
   scan input, tap update                               12              4              0        16
   tap-store macro input                               311            206             61       578
   total                                             1,307            564            985     2,856

The tree stage's own table shows the need before repair: 523 endpoints below
the 15 ps margin, against 2,215 in function and 2,229 in shift on the release
1.0 tree with its hold buffers taken out (those two figures come from a
reading with estimated parasitics and should be compared only roughly).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``d98a9a0``)
     - Release 1.1 closure (``84e86f0``)
   * - Hold buffers, flow and ECO, both modes
     - 9,675
     - 2,856 (target 4,800)
   * - Placed cells
     - 59,865
     - 53,479
   * - Cell area
     - 7,822.1 um2
     - 7,305.6 um2
   * - Wire length
     - 475,816 um
     - 437,321 um
   * - Power at TT on the workload
     - 42.53 mW
     - 42.38 mW (macros 25.59 mW, an estimate)
   * - Static drop, VDD / VSS
     - 1.57% / 1.58%
     - 1.57% / 1.32%
   * - Setup, SS, function / shift
     - +85.2 ps / +6.18 ns
     - +73.4 ps / +6.16 ns
   * - Hold, FF, function / shift
     - +15.0 ps / +4.2 ps
     - +15.3 ps / +15.3 ps
   * - Skew within a domain, SS / FF (clock report)
     - 34.3 / 21.3 ps, registers only
     - 53.4 / 34.3 ps (clk_cap), macro clock pins counted
   * - Crossing skew, SS / FF (crossing report)
     - 57.1 / 35.0 ps
     - 44.3 / 24.3 ps
   * - SLVT share
     - 7.0%
     - 14.4%

Power fell by 0.15 mW only. The hold buffers sat on short local paths, and
the power is mostly the macros' 25.6 mW (an estimate) and the clock's 2.6
mW. The worst VDD point is still at the west buffer macro ``u_buf1`` (11.0
mV). The worst VSS point is now beside a macro clock buffer
(``clk_macro6379``, 9.2 mV).

The widest skew is now at clk_cap: its earliest sink arrives at 125.9 ps
against a mean of 175.0 ps at SS. The macro clock pins are the only sinks
that moved ahead of their leaves. In the crossing report the checks fell
from 10,544 to 6,886 a corner. Of the 3,443 paths of each kind, 54 end at a
scan input, because the chains now keep most hops inside one clock.

Setup repair after the new tree started from -53.5 ps on 14 endpoints of the
FIR adder tree (-1.7 ps on 5 on the release 1.0 tree), and the SLVT share
rose from 7.0% to 14.4%. We did not find which part of the new tree moved
those paths. The setup slack at SS fell by 11.8 ps to +73.4 ps, on the same
adder tree. Hold at FF is +15.3 ps in both modes, at the east port
registers, so the +4.2 ps in shift of release 1.0 is gone.
