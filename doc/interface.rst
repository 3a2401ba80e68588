Dogfish-BEQ interface
=====================

Dogfish-BEQ has three data interfaces: the preamble capture port on the west edge, the MAC port on the north edge and the tap output on the east edge. Every data port is registered at the block boundary. This note gives what is seen at the ports and in the architectural registers, fully enough to build a checker from. The arithmetic of the acquisition itself is in the Dogfish-BEQ plan, section "Datapath arithmetic".

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
   * - ``clk_fast``
     - 1
     - in
     - 1.0625 GHz root
     - south, beside the keep-out
     -
   * - ``rst_n``
     - 1
     - in
     - clk_fast, assertion and release alike (release synchronized again inside)
     - south
     - 30% of clk_fast
   * - ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - static in functional mode
     - south
     - 30% of the period
   * - ``scan_in``, ``scan_out``
     - 16 each
     - in, out
     - scan_clk (shift mode)
     - south
     - 30% of the period
   * - ``clk_cap``
     - 1
     - in
     - 781.25 MHz, asynchronous
     - west
     -
   * - ``cap_rst_n``
     - 1
     - in
     - clk_cap, assertion and release alike (release synchronized again inside)
     - west
     - 30% of clk_cap
   * - ``cap_data``
     - 256
     - in
     - clk_cap
     - west
     - input 580 ps
   * - ``cap_valid``, ``cap_start``
     - 1 each
     - in
     - clk_cap
     - west
     - input 580 ps
   * - ``mac_data``
     - 64
     - in
     - clk_fast
     - north
     - input 470 ps
   * - ``mac_valid``
     - 1
     - in
     - clk_fast
     - north
     - input 470 ps
   * - ``mac_ready``
     - 1
     - out
     - clk_fast
     - north
     - output 470 ps
   * - ``tap_data``
     - 180
     - out
     - clk_fast
     - east
     - output 375 ps
   * - ``tap_valid``
     - 1
     - out
     - clk_fast
     - east
     - output 375 ps

Budgets count from the mean clock arrival at the port registers. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and the clock pins by ``BUFx4_ASAP7_75t_R``. Outputs see 10 fF on the north edge and 5 fF elsewhere. In functional mode ``scan_mode`` and ``scan_en`` must be held at 0, and ``scan_out`` is undefined.

Sample and symbol format
------------------------

Samples are 8-bit two's complement, two samples per symbol, for the in-phase (I) and quadrature (Q) parts of both polarizations (x and y). One symbol occupies one 64-bit word. Sample 0 is the earlier of the two and lies at the symbol centre.

.. list-table::
   :header-rows: 1

   * - Bits
     - 7:0
     - 15:8
     - 23:16
     - 31:24
     - 39:32
     - 47:40
     - 55:48
     - 63:56
   * - Field
     - x I, sample 0
     - x Q, sample 0
     - y I, sample 0
     - y Q, sample 0
     - x I, sample 1
     - x Q, sample 1
     - y I, sample 1
     - y Q, sample 1

Preamble capture port
---------------------

A preamble is 256 symbols, sent as 64 beats of four symbols. In beat b, ``cap_data[64m+63:64m]`` holds symbol 4b+m. A beat is taken at a rising edge of ``clk_cap`` with ``cap_valid`` high. ``cap_start`` high on a valid beat marks beat 0 of a new preamble. Beats of one preamble need not be consecutive. The port has no flow control.

The burst buffer holds two preambles (bank 0 and bank 1). A bank is free until its preamble has been captured, and stays full until the engine has finished replaying it or has released it unused.

.. list-table:: Capture outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - ``cap_start`` with a free bank
     - The preamble is written into the free bank, beat by beat. After beat 63 the bank is published to the read side.
   * - ``cap_start`` with both banks full
     - The preamble is dropped. Its beats are ignored and the lost-preamble count rises by one.
   * - ``cap_start`` before beat 63 of the preamble being captured
     - The unfinished preamble is abandoned and counted as lost. The new preamble starts at beat 0 of the same bank.
   * - Valid beat without a preamble in progress
     - Ignored.
   * - Any beat while the capture side is in reset
     - Ignored and not counted.

Banks are filled and replayed in order. The lost-preamble count is 8 bits wide and wraps.

MAC port
--------

The MAC port is a 64-bit valid/ready interface on ``clk_fast``. A packet is transferred at a rising edge where ``mac_valid`` and ``mac_ready`` are both high. ``mac_ready`` is a registered output. It is low while the logic behind the port is in reset (see Resets) and whenever the rate buffer cannot take another packet. ``mac_data`` and ``mac_valid`` must hold while ``mac_valid`` is high and ``mac_ready`` is low.

The packet type is ``mac_data[63:60]``. Bits not listed are ignored.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Packet
     - Fields
     - Action
   * - 1
     - Burst descriptor
     - ONU ``[53:48]``, expected start time ``[23:0]``
     - Enters the descriptor queue (four entries). While the queue is full the packet waits in the rate buffer, and packets behind it wait too.
   * - 2
     - Configuration write
     - address ``[55:48]``, data ``[31:0]``
     - Writes a configuration register. Writes to unlisted addresses are ignored.
   * - 3
     - Time base set
     - time ``[23:0]``
     - Loads the time base, which then counts on from this value. Every ONU's age is set to "long". The descriptor queue is emptied, and its descriptors are counted as missed (see Pairing).
   * - 4
     - ONU invalidate
     - ONU ``[53:48]``
     - Clears the ONU's valid bit, so its next burst starts from the initial taps with the largest step.
   * - 5
     - Invalidate all (release 1.5)
     - none
     - Clears the valid bit of all 64 ONUs in the ``clk_quarter`` cycle in which it is executed. For each ONU it has exactly the effect of a type 4 packet for that ONU.
   * - others
     - none
     -
     - Accepted and discarded.

Type 5 was added in release 1.5. After a PON-wide event, such as a protection switch to the standby feeder or a re-ranging of the port, every stored tap set is stale at once. Sixty-four type 4 packets take at least 64 ``clk_quarter`` cycles and can wait behind a full descriptor queue, and bursts whose tap load falls in between would start from stale taps for the ONUs not yet reached. One type 5 packet invalidates the whole table in one cycle.

Packets are executed in order of arrival, at most one per ``clk_quarter`` cycle. A packet is executed in the ``clk_quarter`` cycle that ends 6 to 9 ``clk_fast`` cycles after its transfer, when no packet waits ahead of it (and, for a descriptor, the queue has room). The rate buffer holds four packets, so a MAC that sends one packet every fourth ``clk_fast`` cycle is never held off by the buffer itself.

Time base
---------

The time base is a 24-bit counter that advances by one every ``clk_quarter`` cycle (3.765 ns) and wraps. Descriptor times, burst times and gaps are in these units. All time comparisons are made on the signed 24-bit difference, so two times are compared correctly while they lie less than 2^23 counts apart. It is 0 after ``rst_n``.

Pairing of descriptors and preambles
------------------------------------

Preambles are paired with descriptors by time, when the read side sees the bank published. Let ``t`` be the time base in that ``clk_quarter`` cycle, ``L`` the capture latency register and ``W`` the window register. The bank's estimated start time is ``e = t - L``.

- The bank pairs with the oldest queued descriptor whose start time ``T`` satisfies ``|e - T| <= W``.
- Descriptors older than that one leave the queue and are counted as missed.
- A bank that pairs with no descriptor is released unused and counted as unmatched. The queue is left as it is.
- A descriptor whose window has passed leaves the queue, counted as missed, without waiting for a preamble: the head of the queue is removed in any ``clk_quarter`` cycle without a pairing in which ``t - T > W + L``.
- A descriptor that enters the queue in the same cycle as a pairing takes no part in that pairing.
- A time base set empties the queue and counts the queued descriptors as missed, because their times are in the old base. Pairing and expiry in the set's own cycle are made on the old base first, and from the next cycle on the new base.

The missed and unmatched counts are 8 bits wide and wrap. The arrival of a bank is seen through a clock-domain crossing, so ``t`` can vary by one count from one run to another. Tests place descriptors at least two counts inside or outside their windows.

Pairing takes place when the bank is published, whether or not the engine is busy. A bank is paired in the ``clk_quarter`` cycle that ends 7 to 12 ``clk_fast`` cycles after the ``clk_cap`` edge of its last beat. Its tap load is in the next ``clk_quarter`` cycle, or, if the engine is busy, in the cycle after the previous burst's result. A cycle in which a bank is found unmatched counts as a pairing cycle, so no descriptor expires in it. Paired bursts are served in the order of their banks, and a burst that finds the engine busy waits in its bank. Banks are released in order, so an unmatched bank that follows a bank in acquisition is released together with it.

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Bits
     - Name
     - Reset
     - Meaning
   * - 0x00
     - 11:0
     - ``modulus``
     - 64
     - CMA modulus R, in units of 2^-7 of |z|^2
   * - 0x01
     - 7:0
     - ``amplitude``
     - 64
     - QPSK decision amplitude A, in units of z
   * - 0x02
     - 15:0
     - ``mse_threshold``
     - 128
     - Threshold on the smoothed MSE of both outputs
   * - 0x03
     - 3:0
     - ``passes``
     - 8
     - Passes per burst, 1 to 8. Values 0 and 9 to 15 mean 8.
   * - 0x03
     - 7:4
     - ``dd_passes``
     - 2
     - Last passes that run decision-directed LMS once the equalizer has switched to free CMA
   * - 0x04
     - 3:0
     - ``mse_shift``
     - 5
     - Smoothing shift b, so beta = 1 - 2^-b. Value 0 means 1. The MSE restarts at 65535 in every pass, so values above 5 leave it far from settled after 253 outputs.
   * - 0x05
     - 15:0
     - ``window``
     - 64
     - Pairing window W, in time base counts
   * - 0x06
     - 7:0
     - ``capture_latency``
     - 24
     - Capture latency L, in time base counts
   * - 0x07
     - 15:0
     - ``step_codes``
     - 0x5678
     - Step code of gap class 0 in bits 3:0 up to class 3 in bits 15:12
   * - 0x08
     - 23:0
     - ``gap_limit0``
     - 0x000800
     - Upper gap of class 0
   * - 0x09
     - 23:0
     - ``gap_limit1``
     - 0x008000
     - Upper gap of class 1
   * - 0x0A
     - 23:0
     - ``gap_limit2``
     - 0x080000
     - Upper gap of class 2

The engine copies every configuration register when a burst starts (at its tap load). A write during an acquisition therefore takes effect from the next burst. The window and the capture latency are read live by the pairing logic.

ONU state
---------

The block keeps two things for each of the 64 ONUs in flip-flops: a valid bit and a 2-bit age. Both are reset by ``rst_n`` (valid 0, age "long"). The stored word of each ONU lives in the tap store.

.. list-table::
   :header-rows: 1

   * - Event
     - Valid bit
     - Age
   * - Write-back of a converged burst
     - set
     - 0
   * - Write-back of a converged burst after a time base set executed since its bank was paired, the cycles of the pairing and the tap load included (release 1.6)
     - set
     - long (2)
   * - Burst that did not converge
     - unchanged
     - long (2)
   * - The time base counts across a multiple of 2^23 (a set packet does not count)
     - unchanged
     - +1, saturating at long (2)
   * - Time base set packet
     - unchanged
     - long (2) for every ONU
   * - ONU invalidate packet
     - cleared
     - unchanged
   * - Invalidate-all packet (release 1.5)
     - cleared for every ONU
     - unchanged
   * - Write-back cancelled by an invalidate
     - stays cleared
     - long (2)
   * - Burst abandoned by ``cap_rst_n``, with or without an invalidate before it
     - unchanged by the abandon
     - unchanged

An age of 0 or 1 means that fewer than 2^24 counts have passed since the last write-back, so the 24-bit gap is exact. An age of long means the gap is unknown and treated as longest.

Tap store word
--------------

Each ONU has one 768-bit word across the three tap-store macros. Macro i holds bits ``256i+255`` down to ``256i``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``20(f*TAPS+k)+9`` to ``20(f*TAPS+k)``
     - I part of tap k of filter f
   * - ``20(f*TAPS+k)+19`` to ``20(f*TAPS+k)+10``
     - Q part of tap k of filter f
   * - ``80*TAPS+23`` to ``80*TAPS``
     - Time of the burst (its descriptor's start time)
   * - ``80*TAPS+39`` to ``80*TAPS+24``
     - Final MSE, the larger of the two outputs
   * - above
     - zero

Filters are numbered xx (0), xy (1), yx (2) and yy (3). Filter xy takes the y input to the x output. Taps are 10-bit two's complement with 8 fraction bits.

Tap output port
---------------

A result is five consecutive ``clk_fast`` cycles with ``tap_valid`` high: a header word, then the filters xx, xy, yx and yy. In a filter word tap k stands in bits ``20k+19`` to ``20k`` with I in the lower ten bits. Bits above ``20*TAPS-1`` are zero. The port has no flow control. A burst's result, its write-back included, is made in the ``clk_quarter`` cycle that ends one ``clk_fast`` cycle before its header appears on the port. ``tap_valid`` stays low between results, and at least one idle cycle separates two results.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - ONU
   * - 6
     - Converged: the final MSE of both outputs was below the threshold, and the word was written back
   * - 7
     - Switched: the equalizer left constrained CMA
   * - 11:8
     - Passes run in constrained CMA
   * - 15:12
     - Passes run
   * - 16
     - Stored taps were used (the ONU was valid at tap load, after any invalidate executed in the same cycle)
   * - 20:17
     - Starting step code
   * - 39:24
     - Final MSE of the x output
   * - 55:40
     - Final MSE of the y output
   * - 79:56
     - Burst time (the descriptor's start time)
   * - 87:80
     - Lost-preamble count
   * - 95:88
     - Missed-descriptor count
   * - 103:96
     - Unmatched-bank count
   * - all others
     - zero

The counts are sampled when the header is sent.

Shared resources
----------------

Where two requests meet on one resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Tap store
     - Tap load of one burst and write-back of another
     - Cannot meet. The engine serves one burst at a time and writes back before it loads the next.
   * - ONU valid bit
     - Invalidate packet and write-back for the same ONU
     - An invalidate executed between the tap load and the write-back of a burst of that ONU cancels the write-back, so the ONU stays invalid, and the header shows converged = 0. An invalidate in the same ``clk_quarter`` cycle as the write-back also cancels it: the ONU stays invalid, its age becomes long, the tap store is not written and the header shows converged = 0.
   * - ONU valid bit (release 1.5)
     - Invalidate-all packet and write-back
     - An invalidate-all executed between the tap load and the write-back of a burst cancels that write-back, so the burst's ONU stays invalid, its age becomes long and the header shows converged = 0. One in the same ``clk_quarter`` cycle as the write-back cancels it in the same way: the ONU stays invalid, its age becomes long, the tap store is not written and the header shows converged = 0.
   * - ONU valid bit
     - Invalidate packet and tap load of the same ONU
     - An invalidate in the same ``clk_quarter`` cycle as the tap load counts as earlier. The burst starts from the initial taps with the largest step, its header shows bit 16 (stored taps used) at 0, and its write-back stands.
   * - ONU valid bit (release 1.5)
     - Invalidate-all packet and tap load
     - An invalidate-all in the same ``clk_quarter`` cycle as a tap load counts as earlier. The burst starts from the initial taps with the largest step, its header shows bit 16 (stored taps used) at 0, and its write-back stands.
   * - ONU valid bit (release 1.5)
     - Invalidate and invalidate-all back to back, in either order
     - Each is executed in its own ``clk_quarter`` cycle, in order of arrival. Every valid bit is clear after the second, and a write-back cancelled by the first stays cancelled.
   * - ONU valid bit (release 1.5)
     - Invalidate-all packet behind a descriptor that finds the queue full
     - The invalidate-all waits in the rate buffer behind the descriptor, as every packet does. A burst whose tap load comes before it is executed starts from the stored taps.
   * - ONU valid bit (release 1.5)
     - Invalidate-all packet and time base set
     - Each is executed in its own cycle, in order of arrival. The set makes every age long, and the invalidate-all clears every valid bit, whichever comes first.
   * - ONU valid bit (release 1.5)
     - Invalidate-all packet and ``rst_n``
     - While ``rst_n`` is low no packet is taken, and the reset clears every valid bit itself. An invalidate-all taken in the first cycle in which ``mac_ready`` is high after the reset is executed like any other packet and finds every valid bit already clear.
   * - Configuration registers
     - Write during an acquisition
     - Takes effect from the next burst, as does a write in the same ``clk_quarter`` cycle as a tap load.
   * - Burst buffer banks
     - Capture of a new preamble and replay of an older one
     - Never the same bank. A preamble that finds both banks full is dropped.
   * - Descriptor queue
     - New descriptor, pairing and expiry in one cycle
     - Pairing first. Expiry only in cycles without a pairing. The new descriptor enters at the end of the cycle. No descriptor enters in the cycle of a time base set, and a descriptor behind the set that finds the queue full is executed once the set has emptied it.
   * - Descriptor queue (release 1.6)
     - Time base set and a pairing or expiry in the same ``clk_quarter`` cycle
     - The pairing or expiry is made first, on the old time base. A pairing stands, and the descriptors older than the paired one count as missed as usual. An expiry removes the head as usual. The descriptors left after it then count as missed, and the queue is empty at the end of the cycle.
   * - Time base
     - Set packet and an acquisition in progress
     - Pairing and expiry use the new base from the next ``clk_quarter`` cycle, and the set's own cycle uses the old base. The burst in progress keeps its burst time.
   * - ONU age (written down in release 1.5)
     - Result of a burst and an age tick (the time base counting across a multiple of 2^23) in the same ``clk_quarter`` cycle
     - The result sets the age of the burst's ONU (0 after a write-back, long otherwise), and the tick does not count for that ONU. The other ONUs' ages count as usual.
   * - ONU age (written down in release 1.5)
     - Result of a burst and a time base set in the same ``clk_quarter`` cycle
     - The set wins: every age becomes long, that of the burst's ONU too. A write-back in that cycle still sets the valid bit and writes the tap store, with the burst time of the old time base.
   * - ONU age (release 1.6)
     - Time base set and tap load in the same ``clk_quarter`` cycle
     - The set counts as later, and the burst takes its step from the age before the set. Its write-back leaves the age long.

Resets
------

``rst_n`` resets the three synchronous clock domains (``clk_fast``, ``clk_half`` and ``clk_quarter``). ``cap_rst_n`` resets the ``clk_cap`` domain. Each must stay low for at least 16 cycles of its clock. Each is an input timed to its own clock, for assertion and release alike, and its release is synchronized again inside the block.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Configuration registers, time base, counts, ONU valid bits and ages, descriptor queue and rate buffer return to their reset values. A burst in acquisition is abandoned with no result and no write-back. ``mac_ready`` and ``tap_valid`` are low from the first rising ``clk_fast`` edge with ``rst_n`` low, whatever the power-up state. The capture side sees the reset through a synchronizer, abandons a preamble in progress, empties both banks and ignores the capture port until it has seen ``rst_n`` released. The lost-preamble count is cleared.
   * - ``cap_rst_n`` alone
     - The capture side abandons a preamble in progress, empties both banks and clears the lost-preamble count. The read side sees the reset through a synchronizer, abandons a burst whose bank is being replayed (no result, no write-back) and drops published bursts that wait for the engine. Queued descriptors stay in the queue. A ``cap_rst_n`` that is low at the ``clk_cap`` edge after a preamble's last beat leaves its descriptor queued. After that edge the bank may already be paired, and its descriptor is then spent. The burst gives no result either way. The read side does not look at the capture side's pointer until it has seen ``cap_rst_n`` released.
   * - Both
     - The union of the above.

After ``rst_n`` rises, ``mac_ready`` goes high within 16 ``clk_fast`` cycles, and a packet offered in the first cycle with ``mac_ready`` high is taken. After ``cap_rst_n`` rises (with ``rst_n`` high for at least 16 ``clk_cap`` cycles), a ``cap_start`` is accepted from the sixth rising ``clk_cap`` edge on, and never before the second. A preamble that begins before the sixth edge may be ignored or captured, so tests start one at the sixth edge or later. After ``rst_n`` rises (with ``cap_rst_n`` high), a ``cap_start`` is accepted from the twelfth rising ``clk_cap`` edge on, and one before it may be ignored or captured.

No result is sent while ``rst_n`` is low, and no capture takes place while either reset is low.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - clk_fast, clk_half and clk_quarter from the root, clk_cap from its pin
   * - Scan shift
     - 1
     - 1
     - every register on the root at 100 MHz

In scan shift the dividers pass the root and the ``clk_cap`` registers take the root through a clock mux. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds only ``clk_cap`` registers. After scan shift every register holds shifted data, so both resets must be applied before functional use.
