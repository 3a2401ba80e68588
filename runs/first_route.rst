First route and first sign-off
==============================

The placed design (TAPS = 7, the error and tap-update units as they stood
before their first commit) was taken through the new stages: clock tree and
repair, global route, detailed route, ECO, fill, final report and GDS, on
four threads. From placement to GDS the stages took about five minutes. The
sign-off command then ran once on the final DEF and GDS, at four cores, in
32 minutes.

Pin access
----------

Global routing stopped at once:

::

   [ERROR DRT-0073] No access point for u_store.u_ram0.u_macro/rd_out[0]
   (fakeram7_64x256). 1781 pins have none ... 1781 pins of blocks lie on no
   track of their layer

The macros stood on whole rows (y = 93.69 um for the tap store), so their M4
pins, which lie on the M4 pitch from the macro origin, missed the M4 tracks.
Every macro now stands on a multiple of 2.16 um, a whole row and a whole M4
pitch.

Buffer macro pins
-----------------

With the pins on track, detailed routing left 914 violations, all on M4 at
the pin columns of the four buffer macros. These macros keep their M4 supply
straps 24 nm inside the pin edge, and the router's via onto a pin spilled M4
towards them (corner, end-of-line and plain spacing, and 41 shorts to
VDD or VSS). Centring the pins on M5 tracks made it worse (1,551). Moving the
pair so that an M5 track runs 11 nm outside each pin edge lets the router
reach the pins from the side, and the count fell to 29.

Of those, 12 were between the abutted macros (a 10 nm gap between the buffer
pair and a 14 nm gap in the tap-store pair, whose obstructions cover them
whole) and 16 between the VDD and VSS straps of the M8 and M9 mesh, which
stood 0.4 um apart where the LEF's spacing table asks 1.0 um for 1.6 um wide
metal. The buffer pair now stands one M5 pitch apart, the tap-store pair
abuts exactly, and the mesh takes its rule spacing. Detailed routing then
closed with no violation.

Clock tree
----------

The clock script builds the structure of the clock plan. After repair and
routing, our clock report read, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Mean at SS (ps)
     - Largest at SS (ps)
     - Skew at SS (ps)
     - Skew at FF (ps)
     - Port registers from the mean, SS (ps)
   * - clk_fast
     - 1,724
     - 238.7
     - 263.2
     - 35.6
     - 20.7
     - -9.7 to +24.5
   * - clk_half
     - 2,274
     - 229.8
     - 263.2
     - 39.5
     - 26.0
     - -5.7 to +5.6
   * - clk_quarter
     - 961
     - 236.3
     - 253.7
     - 21.0
     - 18.8
     -
   * - clk_cap
     - 551
     - 152.4
     - 158.8
     - 21.1
     - 14.8
     - -14.6 to +6.4

The largest clock slew at a register at TT was 42.4 ps. The balance put one
delay cell on the clk_quarter trunk, whose crossing registers were 20 ps
early. A first reading of the report showed far lower latencies and 70 ps of
port register offset; OpenROAD had extracted the wires but not annotated the
timer, and the report now reads the SPEF back.

Sign-off
--------

``SIGNOFF FAIL``: 22 checks passed. Routing (0 violations), DRC (0 beyond
the stock classes), LVS, electrical and clocks passed; the sign-off read a
clock skew of 48.3 ps, a port skew of 29.5 ps and a clock slew of 24.8 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause
   * - slack
     - ``hold/shift/FF: -0.006169 ns ... u_capture.lost_gray[4]$_DFFE_PP_/QN to
       u_replay.u_sync_drop.stage1[4]$_DFF_P_/D; 6 of 11914 endpoints miss``
     - In scan shift the clk_cap registers run on the root through the mux,
       which the flow constraints never time. The ECO now makes a second pass
       with the shift constraints.
   * - ir
     - ``drop/VDD: 6.3364 % (at most 2), 44.4 mV at u_buf1.u_macro``
     - M6 met the M8/M9 mesh only through short M7 pieces every 21.6 um;
       at 0.4 ohm a square each piece was 1.8 ohm and carried up to 8 mA
       (the current file's largest segment, beside ``u_buf3``). With the
       mesh and its junctions every 10.8 um the drop read 1.57%. M5 straps
       of their own over the macros, tried first, left it at 6.38%.
   * - structure
     - 28 unread inputs, ``mac_data[24]`` and on
     - RTL, not layout
   * - crossings
     - the pending row for ``u_capture.publish_gray`` matches nothing
     - the row was removed after this checkout
   * - goals
     - ``bench_preamble_to_taps_ns: 4520.6 (at most 4500)``
     - RTL and bench, not layout
   * - record
     - ``runs/signoff.csv has no row for dogfish_beq``
     - no run has recorded its figures yet

Setup slack was +93.6 ps at SS, hold +5.8 ps at FF in functional mode, power
42.6 mW and utilisation 53.5%.
