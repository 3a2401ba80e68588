Dogfish-BEQ plan
================

Dogfish-BEQ acquires the equalizer taps of one upstream burst at a time for one PON port of a coherent OLT receiver. The OLT DSP carries eight instances, one per port. For each 25 GBd DP-QPSK burst the block captures the 256-symbol preamble into a ping-pong buffer, loads the stored taps of the burst's ONU, and replays the preamble up to eight times through a 2x2 butterfly of complex FIRs. Early passes run the constrained CMA of Zia and Chahabi (Constrained CMA for polarization demultiplexing, section 2), which keeps the y filters the time-reversed conjugates of the x filters so that both outputs cannot lock onto one polarization. Once the smoothed MSE of both outputs is below a programmed threshold, the equalizer switches to free four-filter CMA, and the last passes run decision-directed LMS against a blind fourth-power phase reference. The converged taps go to the payload equalizer on the east port and back to the tap store.

The block is one flat level, ``dogfish_beq``, in ASAP7. The ports, packets, registers and results are specified in the Dogfish-BEQ interface note.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Capture, write side
     - ``beq_capture``
     - clk_cap
     - port registers, beat counter, bank state, Gray bank and lost-preamble counters
   * - Capture, read side
     - ``beq_replay``
     - clk_half
     - pointer synchronizers, replay address, read mux, sample delay line
   * - FIR array
     - ``beq_fir_array``
     - clk_fast
     - ``TAPS`` lanes of two complex multipliers with x/y tap select, carry-save trees for I and Q
   * - Error
     - ``beq_error``
     - clk_half
     - modulus error, decision and phase reference, MSE smoothing, fourth-power sums, phase estimate
   * - Tap update
     - ``beq_tap_update``
     - clk_half
     - 4 x ``TAPS`` complex tap accumulators with sign-data update and constrained mirror
   * - Pass sequencer
     - ``beq_sequencer``
     - clk_quarter
     - time base, burst state machine, descriptor queue and pairing, pass counter, step lookup, mode, ONU valid bits and ages
   * - Tap store
     - ``beq_tap_store``
     - clk_quarter
     - three single-port macros, load and write-back
   * - Packet parser
     - ``beq_parser``
     - clk_fast in, clk_quarter out
     - north port registers, rate buffer, configuration registers
   * - Tap output
     - ``beq_tap_out``
     - clk_fast
     - header and four filter words to the east port
   * - Clocks and resets
     - ``beq_clocks``
     - all
     - divider gates, shift bypass, clk_cap mux, reset synchronizers
   * - Wrappers
     - ``beq_buffer_ram``, ``beq_tap_ram``, ``beq_clock_gate``, ``beq_clock_mux``, ``beq_sync``
     -
     - every macro, clock gate, clock mux and synchronizer is instantiated only through these

``TAPS`` is the number of taps per filter. It must be odd (5, 7 or 9). With an even count the mirror lane of k always has the other sample parity, so the x and y outputs of the constrained equalizer cannot both sit on symbol centres and the MSE of one output stays high.

Datapath arithmetic
-------------------

This section is the bit-exact definition that the reference model and the RTL both follow. All numbers are two's complement integers. ``a >>> n`` is an arithmetic right shift (floor division by 2^n). ``sat(v, n)`` clamps v to the n-bit signed range. ``sgn(v)`` is +1 for v >= 0 and -1 otherwise. A complex value has I and Q parts, and the operations act on each part unless written otherwise.

Delay line
~~~~~~~~~~

A pass replays the 256 symbols of the bank in order. Symbol n of the pass carries samples s[2n] and s[2n+1] of each polarization. Before output n is computed, the delay line holds ``dx[k] = sx[2n+1-k]`` and ``dy[k] = sy[2n+1-k]`` for k = 0 to TAPS-1. The delay line is cleared at the start of every burst. In later passes it still holds the tail of the previous pass when a pass begins.

Outputs n < SKIP, with SKIP = (TAPS-1)/2, reach outside the pass. They are computed but used for nothing: no update, no MSE and no phase sum. Outputs n = SKIP to 255 are the pass's counted outputs.

FIR
~~~

Each complex tap has a 20-bit accumulator per part. The tap that the FIR uses is ``w = acc >>> 10`` (10 bits, 8 fraction bits, so 1.0 is 256).

::

    Sx = sum over k of  xx[k]*dx[k] + xy[k]*dy[k]      (complex products, exact)
    Sy = sum over k of  yx[k]*dx[k] + yy[k]*dy[k]
    zx = sat(Sx >>> 8, 10)                             (per part)
    zy = sat(Sy >>> 8, 10)

Samples have 7 fraction bits, so z has 7 fraction bits too.

Phase reference
~~~~~~~~~~~~~~~

Each output p has a phase index ``t_p`` in -16 to 15, which stands for the angle 2*pi*t/128. Pass 0 of a burst uses t = 0 on both outputs. Every later pass uses the index computed from the previous pass (see "Phase estimate" below). The reference is ``r = c + j*s`` from this table, with ``c(-t) = c(t)`` and ``s(-t) = -s(t)``:

===  ===  ===   ===  ===  ===   ===  ===  ===
 t    c    s     t    c    s     t    c    s
===  ===  ===   ===  ===  ===   ===  ===  ===
 0   127    0    6   122   37    12  106   71
 1   127    6    7   121   43    13  103   76
 2   127   13    8   118   49    14   99   81
 3   127   19    9   116   55    15   95   86
 4   126   25   10   113   60    16   91   91
 5   124   31   11   110   66
===  ===  ===   ===  ===  ===   ===  ===  ===

(c = min(127, round(128 cos a)) and s = round(128 sin a) for a = 2*pi*t/128. Index 16 only appears as -16.)

Decision and decision error
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each output z with reference r (c, s) and the amplitude register A:

::

    uI  = zI*c + zQ*s                 (z times conj(r))
    uQ  = zQ*c - zI*s
    dI  = sgn(uI)      dQ = sgn(uQ)
    drI = (A*(dI*c - dQ*s)) >>> 7     (the decided symbol, rotated back by r)
    drQ = (A*(dI*s + dQ*c)) >>> 7
    err = sat(z - dr, 10)             (per part)
    err2 = errI*errI + errQ*errQ

CMA error
~~~~~~~~~

With the modulus register R:

::

    m     = (zI*zI + zQ*zQ) >>> 7
    rm    = sat(m - R, 10)
    ecma  = sat((z*rm) >>> 7, 10)     (per part, rm real)

The adaptation error is ``e = ecma`` in constrained and free CMA passes and ``e = err`` in decision-directed passes.

MSE monitor
~~~~~~~~~~~

Each output has a 16-bit smoothed MSE. It is set to 65535 at the start of every pass. For each counted output, with the shift register b:

::

    inst = min(err2 >>> 4, 65535)
    mse  = mse + ((inst - mse) >>> b)

This is the recursion of the constrained CMA paper (section 3) with beta = 1 - 2^-b. The MSE that decides a switch, and the final MSE, are the values after the last counted output of the pass.

Fourth-power sums
~~~~~~~~~~~~~~~~~

Each output has a complex 25-bit sum F, cleared at the start of every pass. For each counted output:

::

    q  = z >>> 4                           (per part, -32 to 31)
    aI = (qI*qI - qQ*qQ) >>> 4             (q squared, scaled)
    aQ = (2*qI*qQ) >>> 4
    fI = aI*aI - aQ*aQ                     (q to the fourth)
    fQ = 2*aI*aQ
    F  = F + f

Phase estimate
~~~~~~~~~~~~~~

After the last counted output of a pass, the phase index of the next pass is found from v = -F by an eight-step vectoring CORDIC on 28-bit values. ``ang`` counts in units of 2*pi/512.

::

    X, Y = -FI, -FQ
    ang = 0
    if X < 0:  X, Y = -X, -Y;  ang = 256
    for i in 0..7:
        if Y >= 0:  X, Y = X + (Y >>> i), Y - (X >>> i);  ang = ang + atan[i]
        else:       X, Y = X - (Y >>> i), Y + (X >>> i);  ang = ang - atan[i]
    atan = 64, 38, 20, 10, 5, 3, 1, 1
    a9 = ang wrapped to 9-bit signed (-256 to 255)
    t  = ((a9 + 8) >>> 4) wrapped to 5-bit signed (-16 to 15)

The two updates of X and Y in one step use the old values of both. A quarter of the angle of v is the carrier phase of the QPSK output up to a multiple of pi/2, which the decision does not see.

Tap update
~~~~~~~~~~

For a counted output n with errors ex and ey, let ``sx[k] = sgn(dxI[k]) + j*sgn(dxQ[k])`` and ``sy[k]`` likewise be the signs of the delay line samples used for that output, and ``conj`` the complex conjugate. The products below are exact (each is a sum or difference of the parts of e).

Free CMA and decision-directed passes:

::

    Dxx[k] = ex * conj(sx[k])        Dxy[k] = ex * conj(sy[k])
    Dyx[k] = ey * conj(sx[k])        Dyy[k] = ey * conj(sy[k])

Constrained passes (the gradient of equations 5 and 6 of the constrained CMA paper, with the sign of the sample):

::

    Dxx[k] = ex * conj(sx[k]) + conj(ey) * sy[TAPS-1-k]
    Dxy[k] = ex * conj(sy[k]) - conj(ey) * sx[TAPS-1-k]
    Dyx, Dyy: none

With the step code s of the pass (0 to 15), each updated accumulator part becomes

::

    acc = sat(acc - ((D << 11) >>> s), 20)

In constrained passes every update of xx[k] and xy[k] is followed, in the same cycle, by the mirror writes

::

    yy[TAPS-1-k] = ( xx[k].I,  negsat(xx[k].Q) )
    yx[TAPS-1-k] = ( negsat(xy[k].I),  xy[k].Q )

on the accumulators, where ``negsat(v) = sat(-v, 20)``.

Update latency
~~~~~~~~~~~~~~

The update is a delayed LMS with a fixed latency of 7 symbols. Output n of a pass is computed with the taps at the start of the pass plus the updates of the counted outputs SKIP to n-7 of that pass. Every update of a pass lands before any output of the next pass is computed.

Burst sequence
~~~~~~~~~~~~~~

1. Tap load. If the ONU is valid, the taps come from its stored word (``acc = tap << 10``). Otherwise xx and yy hold 1.0 (256) at the centre tap (TAPS-1)/2 and every other tap is 0, as in the constrained CMA paper (section 4). The mirror writes above are then applied to every k, so that the y filters start as the mirror of the x filters.
2. Starting step. If the ONU is not valid or its age is long, the gap class is 3. Otherwise the gap is the burst time less the stored time, modulo 2^24, and the class is the first of 0, 1, 2 whose limit is above the gap, else 3. The starting step code s0 is that class's code. Pass p uses ``s = min(s0 + p, 15)``, so the step halves every pass.
3. Passes p = 0 to P-1, with P the passes register. The mode of pass 0 is constrained. After pass p (p >= 1, p < P-1) in constrained mode, the equalizer switches when the MSE of both outputs is below the threshold (strictly less). No switch is made after the last pass. The mode of every later pass is decision-directed if p >= P - dd_passes and free CMA otherwise. An equalizer that never switches stays constrained to the end.
4. Result. The burst has converged when the final MSE of both outputs is below the threshold (strictly less), in whatever mode the last pass ran. The result goes to the east port. A converged burst writes back its taps (``acc >>> 10``), burst time and final MSE, and sets its ONU valid with age 0, or with age long after a time base set (Dogfish-BEQ interface, ONU state). A burst that did not converge leaves the stored word as it was and sets the age to long, so the next burst starts with the largest step from the last good taps.

Because the mirror is applied at every tap load, the stored y filters are never used by the next burst. The store keeps them so that it holds the whole result, as sent on the east port. The mirror is exact on the 20-bit accumulators, so a negated 10-bit tap reads -w or -w-1.

The MSE of pass 0 does not decide a switch because pass 0 runs without a phase estimate. A constant carrier phase would otherwise hold its MSE above the threshold and make the switch depend on the phase.

Adaptation loop
---------------

A sample read from the buffer updates the taps 8 clk_half cycles later, inside the limit of 10. Edges count in clk_half cycles from the edge that presents the read address.

=====  =========================================================================
Edge   Event
=====  =========================================================================
0      buffer read address presented
1      read word registered and shifted into the sample delay line
1.5    x operands (taps selected by each lane's x/y select, samples) on clk_fast
2      x first compression stage, y operands
2.5    x second compression stage, y first
3      x carry-propagate add, y second compression stage
3.5    y carry-propagate add
4      zx and zy registered on clk_half
5      modulus term, decision signs and decision candidates
6      error registered
7      error and delayed sample signs registered in each lane
8      accumulators updated: sign-data product, shift by the step, 20-bit add with saturation
=====  =========================================================================

The operands of output n sample the taps after edge n+1, and the update of output i lands at edge i+8, so output n sees the updates of outputs up to n-7. This is the update latency of the arithmetic above. The last update and the last MSE of a pass are final at edge 8 after its last read, and the next pass reads from edge 9.

Floorplan
---------

The outline is fixed at 185.0 x 142.3 um (1.3:1), with a 2.16 um margin and a keep-out of 37.0 um, a fifth of the die width, in the southeast corner. It was derived once from the frozen netlist at TAPS = 7: after the scan swap the cells took 6,638 um2 (5,570 scan flops) and the seven macros 5,792 um2, which with the tap cells is 53% of the core less the keep-out. The outline is a goal of the specification (at most 26,330 um2), so it no longer follows the netlist. The floorplan check measures the starting utilization of each layout, which must not fall below 53% and may rise by up to one point with a later netlist.

TAPS was chosen from one synthesis at each allowed value (runs, first synthesis): 37,959 cells at 5, 46,734 at 7 and 55,712 at 9. Placement adds about 11%, so 7 comes nearest 50,000 placed cells and is fixed.

- The four buffer macros form a 2 x 2 block at the west. The west pair faces west toward the capture registers by the west pins, the east pair faces the replay logic.
- The three tap-store macros stand in a row on the north edge. The first two face each other across a shared pin channel, the third faces its own channel.
- The FIR lanes, the update lanes and the error unit take the centre and east, the parser and the north port registers the northeast, and the tap output registers the east edge above the keep-out.
- The clock root and the three divider gates stand west of the keep-out beside the ``clk_fast`` pin, with the scan pins further west on the south edge.
- Every macro stands on a whole row and a whole M4 pitch (2.16 um), so that its M4 pins lie on the routing tracks.

Power grid
----------

The requirements allow a static drop of 2% per rail, and the drops of the block and of the top add. The block keeps to 1.0% and leaves the other 1.0% to the top. Sign-off measures the drop at TT and 0.7 V on the workload's power, so the block's share is 7.0 mV there, and the drop split (``make ir-split``) fails a layout that goes beyond it. The grid aims at 5 mV at the worst point, so that 2 mV remain for a large clock buffer that a placement puts at a rail's far end. At SS, 0.63 V and 100 C the dynamic power falls by the square of the supply and the leakage rises about sevenfold, which gives about 64 mA per rail against 60.5 mA at TT. A drop of 5 mV at TT is then about 5.3 mV, still under 1% of 0.63 V.

The block is fed at its M9 pins, and the drop is what the current loses on its way down from the M9 straps. The top holds each M9 strap at the supply along its length. Fed only at the block's edge, a strap would lose 16 mV in its own middle. The top's grid must therefore reach every M9 strap at points no more than about 35 um apart, and that drop is part of the top's share (integration notes, Floorplan and supply).

The currents are sign-off's power on the workload at TT. Of the 42.4 mW (60.5 mA per rail), the four buffer macros draw 20.7 mW and the three tap-store macros 4.9 mW. Each macro's figure is its typical Liberty power plus the 1.5 mW (register file) or 0.8 mW (RAM) that sign-off adds. The requirements give those 1.5 and 0.8 mW as the macros' whole power, so the 25.6 mW overstates the memories by about 17 mW, and we keep it because it is the safe figure. The buffer macros then draw 26 uA/um2 on 1,124 um2, twenty times the 1.3 uA/um2 of the standard cells (16.8 mW on about 17,800 um2). The FIR lanes run at about twice the standard-cell average.

.. list-table:: Layers of the grid
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of a pair
     - Resistance
   * - M1 and M2
     - rails on every row edge
     - 0.018 um
     - 0.54 um (VDD)
     - 27.9 ohm/um both together
   * - M5
     - straps over the rows, and one pair at the west edge
     - 0.12 um
     - 5.4 um
     - 3.86 ohm/um
   * - M5, macro grid
     - straps over each macro, joined to its M4 pins
     - 0.12 um
     - 2.16 um
     - 3.86 ohm/um
   * - M6
     - straps, each under the M8 strap of its net
     - 0.288 um
     - 10.8 um
     - 1.32 ohm/um
   * - M6, buffer macros
     - straps over each buffer macro
     - 0.288 um
     - 4.32 um
     - 1.32 ohm/um
   * - M7
     - short pieces from M6 up to M8 at each crossing
     - 0.544 um
     - 10.8 um
     - 0.74 ohm/um
   * - M7, buffer macros
     - straps over each buffer macro, up to every M8 strap
     - 0.544 um
     - 2.16 um
     - 0.74 ohm/um
   * - M8 and M9
     - mesh, power only, M9 straps are the block's supply pins
     - 1.6 um
     - 10.8 um
     - 0.25 ohm/um

The sheet resistances are the platform's resistance per um times the minimum width (M1 1.268, M2 0.832, M5 0.463, M6 0.380, M7 0.401 ohm per square). The platform gives M8 and M9 none, so they take M7's, which is also sign-off's figure. The cuts have 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8) each.

We derive each layer's drop for the standard cells from the average density j. A strap of pitch p that is fed at both ends of a span L drops j p R L^2 / 8, with R its resistance per um.

.. list-table:: Drop per layer, standard cells at the average density
   :header-rows: 1

   * - Layer
     - Span
     - Estimate
     - Share of the 5 mV
     - Release 1.2, worst point
   * - M1 and M2 rails
     - 5.4 um between M5 straps
     - 0.07 mV, and 1.5 mV under a 20 uA clock buffer 2.7 um from a strap
     - 2.0 mV
     - 0.78 mV
   * - V2 to V4 stacks
     - 3.9 uA through each
     - 0.2 mV
     - 0.5 mV
     - 0.48 mV
   * - M5
     - 10.8 um between M6 straps
     - 0.40 mV
     - 1.0 mV
     - 1.20 mV
   * - M6
     - 10.8 um between junctions
     - 0.28 mV
     - 0.8 mV
     - 0.93 mV
   * - M7 junctions
     - 155 uA through each, no run along M7
     - 0.1 mV
     - 0.4 mV
     - 0.19 mV
   * - M8 and M9
     - 10.8 um between M9 straps
     - 0.05 mV
     - 0.3 mV
     - 0.13 mV

The table leaves out the cut arrays at V5 to V8, whose counts the grid generator sets at each crossing. The last column is the drop split of the release 1.2 layout (``make ir-split``), which holds each via level with the layer above it, at the worst point of the block: a VDD rail in the FIR lanes at 3.70 mV (0.53%). There the density is about twice the average, and M5 and M6 exceed their shares while the rails and the junctions stay well under theirs. The worst VSS point, also in the FIR lanes, is at 3.49 mV (0.50%).

The buffer macros need a grid of their own. Each draws 7.4 mA through 22 M4 pins per rail. Their M5 straps every 2.16 um carry 1.85 mA each along the macro's 33.6 um, into M6 straps every 4.32 um (0.5 mV), and M7 straps every 2.16 um take it up to each M8 strap, 10.8 um apart (0.6 mV). On the release 1.2 layout ``u_buf1`` drops 2.26 mV on VDD: 0.86 mV in its M4 pins and V4, 0.42 mV in M5, 0.24 mV in M6, 0.54 mV in the M7 straps and 0.20 mV in the mesh. The tap-store macros draw a seventeenth of that density and keep the core's M6 and M7 over their own M5 straps. The macro grid takes the place of the core's M5 to M7 within a 1 um halo round each buffer macro, and its M7 straps land on the core's M8 straps. Over the buffer block it takes about half of M7 and a fifth of M6. The buses between the two pairs of buffer macros and their logic cross that block, and global route judges what is left.

Release 1.1 had M5 straps 10.8 um apart, the M6 pair 0.1 um apart under an M8 pair 2.6 um apart, and no M6 or M7 of its own over the macros. Its worst point was the buffer macro ``u_buf1`` at 11.0 mV (1.57%), where the M7 junctions took 4.4 mV, M6 3.2 mV and M5 1.9 mV, because the VDD junction ran 3.2 um along M7 and the block's third of the current came up through a tenth of its junctions. The worst VSS point, 9.2 mV beside a macro clock buffer, lost 7.9 mV in its rails, which ran 11 um from the west edge's only strap to the buffer macros, whose halo had cut the next one.

Clock budgets
-------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Reason
   * - Skew inside a domain, and between the synchronous clocks at the registers of a crossing path
     - 80 ps
     - requirements, item 7
   * - Insertion delay, clk_fast and clk_cap
     - 350 ps
     - requirements, item 7
   * - Insertion delay through a divider
     - 420 ps
     - requirements, item 7
   * - Port registers from their clock's mean arrival, SS and FF
     - 30 ps
     - sign-off allows 5% of the period (47 ps on clk_fast), and the margin covers the difference between the flow's and the sign-off's extraction
   * - Clock slew at a register, typical corner
     - 60 ps
     - sign-off limit for ASAP7
   * - Hold margin at the memory inputs, on top of their view
     - 0 ps at FF, 31 ps at SS
     - derived below from the kit's own sequential cells

The root and the dividers sit in the corner by the keep-out, about 90 um of wire from the array centre, so the three synchronous trunks run side by side on upper layers with strong buffers, and the earlier trunk is delayed until the mean arrivals at the crossing registers agree.

The sinks of a clock are the clock pins of its registers and of the macros. Clock gates and the divider gates are pins the clock passes through, not sinks. Every sink counts in the skew of its clock, and the skew limit applies at every crossing register, a macro that captures or launches another clock's data among them.

The north and east port registers sit on two branches of their own, taken off the fast trunk at the corner. The output registers (``tap_data``, ``tap_valid``, ``mac_ready``) are delayed until the middle of their arrivals lies within one balance tolerance of the array mean. Their range spans the north and east edges, about 35 ps at SS, so a branch balanced by its mean could put its latest register beyond the port limit, and a last delay cell that would overshoot by more than it makes up is taken out again. The input registers (``mac_data``, ``mac_valid``) stay between one and two balance tolerances (12 to 24 ps at SS) ahead of the mean of every clk_fast register. The port budgets count from that mean, and an input may change right after it, so an early input register needs no hold buffers while the port limit of 30 ps still holds.

Hold at the memories
~~~~~~~~~~~~~~~~~~~~

The memories have a typical view only, with a flat hold of 50 ps at every input. We bound their hold at the other corners by the kit's own sequential cells. For every flop, latch and clock gate of the LVT, RVT and SLVT libraries we took the largest hold figure of each table at TT, SS and FF. At FF the largest is at most 0.92 of the TT figure (SLVT), and at SS at most 1.61 (LVT). Scaled the same way, the memories hold at most 46 ps at FF and 81 ps at SS. The view's 50 ps therefore covers FF, where hold is repaired, and SS needs 31 ps more. The repair therefore aims each macro input at the view's 50 ps plus the 8 ps hold uncertainty and the flow's hold margin (15 ps after the tree, 10 ps in the ECO) at FF, as at every other endpoint. The flow stops after the repair and again after the ECO, which times the routed database on its own extraction, if a macro input has less than 31 ps of hold slack at SS. The 10% derate on the memories' own delays stays. Their clock-to-output and setup are not scaled by corner, so every figure that rests on them remains an estimate.

Each macro clock pin gets a buffer of its own beside it. The buffer is driven from two repeater levels above the nearest register leaf of the pin's own clock, and never from above a clock gate, so the macro is clocked one tree level ahead of the registers around it. Hold at the macro inputs then comes mostly from the clock, and the repair still covers what is left at FF. The paths into the macros have 1.28 to 3.76 ns, so the earlier clock costs no setup that matters. The read paths out of the macros lose the offset in hold, which the repair covers as well. The offset is bounded by the 80 ps skew limits above. The clock report counts each macro clock pin in its domain's skew at SS and FF, and the crossing report counts it at the tap store against the clk_half registers of the tap update, whose data it takes on clk_quarter. Either report fails a layout in which a macro clock pin breaks the limit. The buffer macros' read clocks (``rclk``) are the exception. They are driven from one level above their leaf, as the leaf's registers are. In scan shift every register is on scan_clk, and the capture registers come last of all through the clock mux, so the read clocks one level ahead made scan_clk span 80.7 ps at SS. Their 32 read inputs take the hold repair instead. The clock report times scan_clk in shift with the macro clock pins counted, against the same 80 ps.

Scan chain order
~~~~~~~~~~~~~~~~

The chains are stitched by location after global placement, before the tree exists. Once the tree is built, each chain keeps its registers and is stitched again leaf by leaf, from the latest clock arrival to the earliest, and by distance inside a leaf. The arrivals are the late ones at SS in the flow's timing session. In shift the divided clocks pass the same gate cells open, so chains 1 to 15 see the same tree and the same order of arrivals. Chain 0 holds only clk_cap registers, which shift through the clock mux on one tree, so their order holds there too. A scan input is then clocked no later than the register before it, apart from the spread inside one leaf, so shift needs no hold buffers between neighbours. The hops between leaves are longer, and shift has 10 ns for each. Leaves whose arrivals differ by a few picoseconds can swap order between SS and FF, and the rules that rising-edge registers come first and that no chain ends on a first synchronizer stage can force a hop against the order. The shift-mode hold repair of the ECO covers such hops, and sign-off times every scan input in shift at SS and FF. No lock-up latch is needed. A hop between leaves can be long, and its SI pin then hangs on the QN net of a flop that also drives functional logic. Every hop longer than 10 um therefore gets a buffer beside the driving flop, so the functional path keeps its load. Without them the FIR operand flops took up to 70 um of SI wire, and the setup repair after the tree started from -53.5 ps. The chain list is written from the final database.

In scan shift, ``scan_en`` is held high, so every flop takes SI and the D pins of the 258 capture port registers capture nothing. Their hold check from ``cap_data``, ``cap_valid`` and ``cap_start`` still stands in shift, because sign-off keeps the hold check of every clocked port. Through the clock mux these registers take the shift clock about 25 ps after the mean of all registers at FF, so the ECO's shift pass repairs those ports. The scan shift simulation runs on the final routed netlist. It drives the three ports with new values at every edge of the shift clock and checks every register, and it fails when one of those registers takes its D input.

Convergence
-----------

The reference model (``model/beq_model.py``) runs the arithmetic above bit for bit. ``python3 model/convergence.py`` runs it on bursts from the channel of the constrained CMA paper (section 4): a rotation alpha with phase phi, 20 ps of DGD, PDL, 200 ps/nm of residual CD, and 16 dB SNR, with the register reset values. It took 30 s.

The first table counts bursts in which both outputs locked onto one polarization, with 3 dB PDL and three bursts for each point, from the constrained start against free CMA from the same start. The constrained start avoided the singularity in every burst.

=========  ========  ========  ========  ========
alpha      phi -90   phi 0     phi 90    phi 180
=========  ========  ========  ========  ========
0 to 30    0 / 0     0 / 0     0 / 0     0 / 0
40         0 / 1     0 / 0     0 / 1     0 / 0
45         0 / 3     0 / 1     0 / 3     0 / 2
50         0 / 2     0 / 0     0 / 0     0 / 1
60 to 90   0 / 0     0 / 0     0 / 0     0 / 0
=========  ========  ========  ========  ========

Singular bursts: 0 of 108 from the constrained start, 14 of 108 with free CMA.

The second table gives the larger MSE of the two outputs after each pass (threshold 128, four bursts a channel, median), the pass after which the equalizer left constrained CMA, and the bursts that converged in eight passes.

===================  ===  ===  ===  ===  ===  ===  ===  ===  ======  =====
Channel              0    1    2    3    4    5    6    7    Switch  Conv.
===================  ===  ===  ===  ===  ===  ===  ===  ===  ======  =====
back to back         72   22   18   18   17   17   18   18   1       4/4
alpha 20, 0 dB PDL   177  73   41   34   33   33   31   30   1       4/4
alpha 45, 0 dB PDL   177  78   44   38   36   34   32   31   1       4/4
alpha 45, 1 dB PDL   176  101  57   44   43   40   38   38   1       4/4
alpha 70, 1 dB PDL   145  84   43   34   32   30   29   30   1       4/4
alpha 45, 3 dB PDL   188  182  150  142  138  138  132  134  4       2/4
alpha 70, 3 dB PDL   157  130  116  90   73   67   61   56   2       4/4
===================  ===  ===  ===  ===  ===  ===  ===  ===  ======  =====

Of 24 random links (DGD up to 20 ps, PDL up to 3 dB, CD up to 200 ps/nm) 23 converged, with the median switch after pass 1 and a median final MSE of 28. The worst case is 3 dB of PDL at 45 degrees with the full CD, where constrained CMA stays near the threshold, as the paper reports for its steady state. These figures set the reset values of the MSE threshold (128) and the step codes (0x5678). With the earlier values (81 and 0x6789) 20 of the 24 random links converged.

Throughput
----------

The engine reads one symbol per clk_half cycle in every pass. Between two passes it waits for the last update and the last MSE of the pass, which come 8 clk_half cycles after the last read, so that the next pass starts with final taps and the sequencer decides its mode on final MSEs. The phase estimate runs on behind that and is ready before the first counted decision of the next pass.

.. list-table:: Figures of the bench's workload run (``+test=workload``), clk_half cycles of 1.882 ns
   :header-rows: 1

   * - Figure
     - Cycles
     - Time
   * - Last beat of a preamble to the last tap word, engine idle
     - 2126
     - 4.002 us
   * - Service time of one burst of eight passes (sustained spacing)
     - 2118
     - 3.986 us
   * - Limit of the requirements
     - 2390
     - 4.5 us
   * - Second burst of a pair 1890 cycles apart, engine idle before the first
     - 2354
     - 4.430 us

A burst that waits for the engine ends later by the wait, so a preamble must end at least 2118 cycles after the one before it for every burst to meet 4.5 us under sustained traffic. A pair that starts with the engine idle may come as close as 1854 cycles (2126 + 2118 - 2390). The workload runs eight bursts at 2300 cycles and then the pair at 1890.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Drives
   * - clk_fast
     - port ``clk_fast``
     - 941.18 ps
     - 28.24 / 8 ps
     - FIR array, north and east port registers, parser input
   * - clk_half
     - clock gate on the root, open every second cycle
     - 1882.35 ps
     - 56.47 / 8 ps
     - buffer read, replay, error, tap update
   * - clk_quarter
     - clock gate on the root, open every fourth cycle
     - 3764.71 ps
     - 112.94 / 8 ps
     - sequencer, tap store, parser
   * - clk_cap
     - port ``clk_cap``, asynchronous
     - 1280 ps
     - 38.40 / 8 ps
     - capture registers, buffer write
   * - scan_clk
     - port ``clk_fast`` in scan shift
     - 10 ns
     - 300 / 8 ps
     - every register

The dividers are integrated clock gates on the root, enabled from a 2-bit counter on clk_fast, so each divided clock is a pulse of the root and its rising edge is the root's edge through one gate cell. The fast branch passes through the same kind of gate, enabled by a register that reset sets, because the timer passes no clock edge through a gate whose enable is a constant. That register powers up in either state and is set only at an edge, so the gate is also enabled straight from ``rst_n`` while it is low, and the port registers on the fast branch take every ``clk_fast`` edge from the first. The divided clocks are generated clocks on the gate outputs.

``rst_n`` is synchronized in clk_fast. The divider counter leaves reset first, and the clk_half and clk_quarter domains leave reset together on a common rising edge a few cycles later, so the divided clocks run throughout reset. ``cap_rst_n`` has its own synchronizer in clk_cap. Registers have synchronous resets because no ASAP7 scan flop has an asynchronous one. Every functional clock gate is forced open while its domain is in reset, so that the registers behind it see their reset. Each reset is also synchronized into the other side of the burst buffer.

Clock-gate enables
~~~~~~~~~~~~~~~~~~

A clock gate takes its clock ahead of the registers behind it, by the depth of the tree below it (about 110 ps at SS for the FIR, error and lane gates). Its latch captures the enable, so a path from another synchronous clock into a gate enable is a crossing whose capture register is the gate. The 80 ps skew limit between the synchronous clocks (requirements, item 7) applies there too, and a gate placed 110 ps ahead of its domain's registers cannot meet it against a launching register of the other clock.

Every enable term that comes from another clock is therefore registered in the gate's own clock first, in a flop on the ungated branch that the tree balances with the other leaves of its domain, so that every crossing ends at a leaf register. The flop-to-gate path is then a clock-gating check inside one clock. The gate is 110 ps early, which takes 110 ps from that path's setup budget and adds as much to its hold slack. Terms from the gate's own clock stay unregistered, among them the domain reset that forces the gate open (``rst_fast`` and ``rst_half`` are registers on their own clocks).

The register must not move the gated window, the adaptation loop or the throughput. A register alone would open and close the gate one cycle of its clock late. Because the divided clocks are pulses of the root, a flop in the faster clock knows from the divider count whether its next edge is also an edge of the slower clock. At such an edge it takes the value that the slower clock's registers will hold after that edge (their next state), and at every other edge their present value. The registered enable then equals the unregistered one in every cycle of the gate's clock, so every gated register sees exactly the edges it saw before.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Term from another clock
     - Register and next-state source
   * - FIR lanes (``u_fir``)
     - clk_fast
     - symbol in flight: ``line_valid`` and the two flag stages, clk_half
     - ``lanes_open`` on clk_fast. At a clk_half edge (``div_count[0]`` set) it takes ``line_valid_next`` from the replay, the flag stages' inputs and their reset, otherwise the present flags.
   * - Error (``u_error``)
     - clk_half
     - ``load_toggle`` from the sequencer, clk_quarter
     - ``load_toggle_half`` on clk_half. At a clk_quarter edge (``div_count[1]`` set) it takes ``load_toggle_next`` from the sequencer, otherwise ``load_toggle``.
   * - Tap-update lanes (``u_update``)
     - clk_half
     - ``load_toggle``, clk_quarter
     - ``load_toggle_half`` on clk_half, as in the error unit, shared by the seven lane gates

Each unit then uses the registered toggle for its data as well as its enable, so the load is seen at the same clk_half edge as before. Each next value is the value that its register will take, reset included. The replay line and flags are on the ungated clk_half and are cleared only by ``rst_half``, and the sequencer's toggle changes only in the step state or in reset.

The clk_half edges are the clk_fast edges after which ``div_count[0]`` is set, and the clk_quarter edges those after which ``div_count`` is 3, so ``div_count[1]`` seen at a clk_half edge marks a clk_quarter edge. ``div_count`` must therefore be a balanced clk_fast leaf, not a register at the root beside the divider gates: it now launches the select into the clk_half flops, one more clk_fast to clk_half crossing at a leaf register.

The select comes from data, so the timer gives the next-value paths one cycle of the faster clock (941 ps into ``lanes_open``, 1882 ps into ``load_toggle_half``), half of what the slower register had. The logic before them is one gate deep, and no exception is written for them.

The other functional gates need nothing. The capture write gate is on clk_cap with an enable from clk_cap, and the three divider gates at the root take their enables from clk_fast registers.

We chose registering over cloning each gate down to its register groups. Cloning shortens the tree below a gate but leaves the gate ahead of its registers by whatever remains, and the crossing report (final route) showed the lane gates at -113.2 ps against register skew of at most 54.1 ps, so the remaining depth would have to be held under about 25 ps for every clone at both corners. Registering removes the cause for every gate at once and adds three flops.

Release 1.5: invalidate all
---------------------------

Release 1.5 adds packet type 5, which clears every ONU's valid bit in one ``clk_quarter`` cycle (Dogfish-BEQ interface note, MAC port). It is made as a functional ECO on the routed release 1.4 database, so the floorplan, the clock trees, the closed timing and the hand-off views move only where the change needs them to.

In the RTL the parser decodes type 5 into a new ``clk_quarter`` register, ``invalidate_all_command``, beside ``invalidate_command`` and with the same reset. The sequencer ORs it into the three places that act on an invalidate of one ONU: the clear term of each valid bit, the cancel term of the write-back (which also sets ``cancelled``), and the stored-taps term taken at the tap load. Since an invalidate of one ONU and an invalidate of all are never executed in the same cycle, each meet in the interface note's table follows from the type 4 rules.

The netlist change is written by hand on the routed netlist:

- one scan flop for ``invalidate_all_command``, on the clock leaf of ``invalidate_command``, whose D logic repeats the type 4 decode with bit 60 of the packet (bit 32 of the buffer entry) taken true, in two gates;
- the flop's inverted output gates the D pin of each of the 64 valid flops and the two existing nets that carry the inverted cancel term and the inverted invalidate term of ``stored_used``, one AND2 each;
- the flop joins the scan chain of ``invalidate_command`` directly behind it, on the same clock leaf and about a micron away, so the hop needs no buffer.

That is 69 cells, and four buffers on the flop's inverted output, which has 66 gate inputs and one scan input. The script finds every cell it edits by query from the named registers (``invalidate_command``, ``stored_used`` and the 64 valid flops), checks the kind of each gate it follows, and stops on any mismatch, so it never edits a database other than release 1.4's. Copying the changed registers' fan-in cones from a resynthesised netlist would bring in the whole valid-bit decode and the write-back logic, which feeds 64 valid flops, 128 age flops, the tap store and the header, because their gate names do not match.

New cells are placed in free sites next to the cells they join, with every other cell locked, and only the nets whose pins change are routed again. The new paths are the decode into the new register, which starts at the rate buffer's ``clk_fast`` registers and ends on ``clk_quarter`` exactly as the type 4 decode does, and ``clk_quarter`` paths from the new register to the valid flops and into the cancel and stored-taps logic. The decode path has the length of the type 4 decode, and the valid-bit paths gain one gate, so timing repair is limited to buffering the new net and to whatever the extraction of the touched nets shows. Hold at FF on the new paths is judged by sign-off like every other path. The new flop is a new sink on the leaf of ``invalidate_command``, which is the only change to the clock tree.

The RTL, model and test changes are a patch to the release 1.4 sources, applied to a copy of the project. A generated case drives every meet of the interface note's release 1.5 rows, and every release 1.4 case is run on the patched RTL. The ECO has its own sign-off configuration with the same limits, whose frozen table compares the ECO database with release 1.4's, whose equivalence check compares the ECO netlist with the resynthesised patched RTL, and whose goals bound the cells added, removed and moved and the nets routed again. The chain list is written again from the ECO database, and the scan shift simulation, the four-state check and every own layout check run on it. The hand-off views, the crossing reports, the views check and the top trial are made again from the ECO database.
