diff --git a/model/beq_model.py b/model/beq_model.py
index 5a23e22..691ae99 100644
--- a/model/beq_model.py
+++ b/model/beq_model.py
@@ -570,10 +570,15 @@ def packet_invalidate(onu):
     return (4 << 60) | ((onu & 0x3F) << 48)
 
 
+def packet_invalidate_all():
+    return 5 << 60
+
+
 class System:
     """Block behaviour at the ports for one bench run under one timing corner."""
 
-    def __init__(self, events, preambles, timing, taps=TAPS, cache=None, bank_cycle_expiry=False):
+    def __init__(self, events, preambles, timing, taps=TAPS, cache=None, bank_cycle_expiry=False,
+                 discard_invalidate_all=False):
         self.events = events
         self.preambles = preambles
         self.timing = timing
@@ -582,9 +587,13 @@ class System:
         # Lets the head expire in a cycle that finds an unmatched bank, which
         # the interface forbids. Cases use it to show that a run tells the two apart.
         self.bank_cycle_expiry = bank_cycle_expiry
+        # Discards type 5 as an unused type, as release 1.4 does. Cases use it
+        # to show that a run tells the two releases apart.
+        self.discard_invalidate_all = discard_invalidate_all
         self.results = []
         self.trace = []
         self.store = {}
+        self.set_cycle = None
         self.window_margins = []
 
     # bench side
@@ -756,11 +765,16 @@ class System:
                 elif kind == 3:
                     time_base = packet & TIME_MASK
                     age = [AGE_LONG] * ONUS
+                    self.set_cycle = x
                 elif kind == 4:
                     onu = (packet >> 48) & 0x3F
                     valid[onu] = False
                     if engine is not None and engine["onu"] == onu:
                         engine["cancelled"] = True
+                elif kind == 5 and not self.discard_invalidate_all:
+                    valid = [False] * ONUS
+                    if engine is not None:
+                        engine["cancelled"] = True
                 self.trace.append((x, "packet", hex(packet)))
 
             # The next packet leaves the rate buffer a cycle before it executes,
@@ -862,7 +876,8 @@ class System:
             self.store[onu] = StoreWord(acquisition.taps, engine["time"],
                                         max(acquisition.mse_x, acquisition.mse_y))
             valid[onu] = True
-            age[onu] = 0
+            # a time base set in the same cycle wins (release 1.5)
+            age[onu] = AGE_LONG if self.set_cycle == x else 0
         else:
             age[onu] = AGE_LONG
         header = header_word(onu, converged, acquisition, engine["stored_used"], engine["step"],
diff --git a/model/make_cases.py b/model/make_cases.py
index 04b475a..0ed3b51 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -41,6 +41,8 @@ class Run:
         self.contrasts = []
         self.optional_onus = set()
         self.expected = []
+        self.cache = {}
+        self.timings = []
 
     # stimulus
 
@@ -65,6 +67,12 @@ class Run:
     def invalidate(self, time, onu):
         self.mac(time, model.packet_invalidate(onu))
 
+    def invalidate_all(self, time, filler=0):
+        """Type 5 with `filler` in the bits that the packet ignores."""
+        packet = model.packet_invalidate_all() | filler & ((1 << 60) - 1)
+        self.mac(time, packet)
+        return packet
+
     def preamble(self, time, samples, beats=64, idle=0, kind=model.KIND_PREAMBLE, index=None):
         """Send `samples` as a new preamble, or the stored preamble `index` again."""
         if index is None:
@@ -130,7 +138,7 @@ class Run:
         events = self.ordered()
         cache = {}
         outcomes = []
-        for timing in [model.NOMINAL] + model.CORNERS:
+        for timing in [model.NOMINAL] + model.CORNERS + self.timings:
             system = model.System(events, self.preambles, timing, self.taps, cache)
             results = system.run()
             outcomes.append((timing.name, [r.words() for r in results], system))
@@ -186,6 +194,14 @@ class Run:
         system.run()
         return next(x for x, *entry in system.trace if entry == ["packet", hex(packet)])
 
+    def nominal(self):
+        """Nominal model run of the events so far, to place packets on engine events."""
+        events = self.ordered()
+        events.append(model.Event(events[-1].time + 20000, model.KIND_END))
+        system = model.System(events, self.preambles, model.NOMINAL, self.taps, self.cache)
+        system.run()
+        return system
+
     def write_files(self, folder):
         system = self.simulate()
         events = self.ordered()
@@ -847,6 +863,444 @@ def registers():
     return run
 
 
+def executed(system, packet):
+    return next(x for x, kind, *rest in system.trace if kind == "packet" and rest[0] == hex(packet))
+
+
+def tap_load_at(system, onu, start):
+    return next(x for x, kind, *rest in system.trace
+                if kind == "tap load" and rest[0] == onu and rest[1] == start)
+
+
+def result_of(system, onu, start):
+    return next(r for r in system.results if r.onu == onu and r.burst_time == start)
+
+
+def invalidate_all():
+    run = Run("invalidate_all", seed=1313)
+    stations = onus(run.rng, range(4))
+    spacing = 1000                  # one pass takes under 400 clk_half cycles at the slow corner
+    meet_spacing = 1100
+    lead = 400
+    sweep = range(-3, 4)            # clk_quarter cycles from the engine event
+    class_three = model.Config().step_code(3)
+    serial = iter(range(1, 100))
+
+    def filler():
+        # a different pattern in the ignored bits of every type 5, so each one
+        # can be found in the trace
+        return next(serial) * 0x9E3779B97F4A7C15 & ((1 << 60) - 1)
+
+    def one_pass(time):
+        run.write(time, "passes", 0x21)
+        run.write(time, "mse_threshold", 0xFFFF)
+
+    def burst(time, onu, offset=None):
+        return onu, run.burst(time, onu, None, lead=lead, offset=offset, index=onu % 4)[1]
+
+    def place(target, packet):
+        """Offer `packet` so that the nominal model executes it in cycle `target`."""
+        run.mac(target - 8, packet)
+        event = run.events[-1]
+        for _ in range(4):
+            cycle = executed(run.nominal(), packet)
+            if cycle == target:
+                return
+            event.time += target - cycle
+        raise model.Ambiguous(f"{run.name}: packet {packet:#x} misses cycle {target}")
+
+    # one pass that always converges, so every burst writes back
+    run.set_time(0, 0x0C0000)
+    one_pass(100)
+    run.preambles.extend(run.samples(with_phase(stations[k], run.rng)) for k in range(4))
+
+    # The model loads the taps in the pairing cycle, and the interface fixes
+    # the tap load against a packet's arrival no closer than one clk_quarter
+    # cycle. Packet execution one cycle earlier and later therefore joins the
+    # corners, so that the packets beside the tap load may fall on either side.
+    run.timings = [dataclasses.replace(model.NOMINAL, name=f"packet{shift:+d}", mac_latency=8 + shift)
+                   for shift in (-4, 4)]
+
+    # every ONU valid, then one type 5 with the ignored bits clear
+    time = 2000
+    written = [burst(time + k * spacing, onu) for k, onu in enumerate(range(64))]
+    time += 64 * spacing
+    everyone = run.invalidate_all(time)
+    time += 600
+    cleared = [burst(time + k * spacing, onu) for k, onu in enumerate(reversed(range(64)))]
+    time += 64 * spacing + 400
+
+    # Seven packets on consecutive clk_fast cycles. The fifth and sixth
+    # descriptors find the queue full, so the type 5 behind them executes only
+    # after the second bank pairs, while the first burst runs from stored taps.
+    waiting = [time, time + 160] + [time + 160 + k * meet_spacing for k in range(1, 5)]
+    queued = []
+    for k, onu in enumerate(range(40, 46)):
+        start = run.estimate(waiting[k]) & model.TIME_MASK
+        run.descriptor(time - lead, onu, start)
+        queued.append((onu, start))
+    held = run.invalidate_all(time - lead, filler())
+    for k, onu in enumerate(range(40, 46)):
+        run.preamble(waiting[k], None, index=onu % 4)
+    time = waiting[-1] + meet_spacing
+
+    # type 4 and type 5 back to back, both orders, during a burst of ONU 20
+    pairs = []
+    for first_kind in (4, 5):
+        prepared = [burst(time, 20), burst(time + meet_spacing, 21)]
+        time += 2 * meet_spacing
+        victim = burst(time, 20)
+        middle = tap_load_at(run.nominal(), *victim) + 160
+        packets = [model.packet_invalidate(20), model.packet_invalidate_all() | filler()]
+        if first_kind == 5:
+            packets = [packets[1], model.packet_invalidate(21)]
+        place(middle, packets[0])
+        run.mac(run.events[-1].time + 1, packets[1])
+        time += meet_spacing
+        after = [burst(time, 21), burst(time + meet_spacing, 20)]
+        time += 2 * meet_spacing
+        pairs.append((prepared, victim, packets, after))
+
+    # type 5 and time base set back to back: first the set at a quiet time,
+    # then the type 5 during a burst of ONU 30, which keeps its burst time
+    settings = []
+    for first_kind, value in ((3, 0x2A0000), (5, 0x450000)):
+        prepared = [burst(time, 30), burst(time + meet_spacing, 31)]
+        time += 2 * meet_spacing
+        victim = None
+        if first_kind == 3:
+            target = result_of(run.nominal(), *prepared[1]).time + 400
+        else:
+            victim = burst(time, 30)
+            target = tap_load_at(run.nominal(), *victim) + 160
+            time += meet_spacing
+        packets = [model.packet_time(value), model.packet_invalidate_all() | filler()]
+        if first_kind == 5:
+            packets.reverse()
+        place(target, packets[0])
+        run.mac(run.events[-1].time + 1, packets[1])
+        run.time_references.append((target + 4 * packets.index(model.packet_time(value)), value))
+        time = max(time, target + 400 + lead)
+        after = [burst(time, 31), burst(time + meet_spacing, 30)]
+        time += 2 * meet_spacing
+        settings.append((prepared, victim, packets, after))
+
+    # Type 5 in the clk_quarter cycles around the write-back of ONU 50, one
+    # clk_quarter cycle later each time. Which side of the write-back a
+    # packet falls on depends on the engine timing, so the results of ONU 50
+    # are optional where the corners differ. Every one of them is first-seen.
+    run.optional_onus.add(50)
+    write_backs = []
+    for offset in sweep:
+        victim = burst(time, 50)
+        target = result_of(run.nominal(), *victim).time + 4 * offset
+        packet = model.packet_invalidate_all() | filler()
+        place(target, packet)
+        write_backs.append((offset, victim, packet, target))
+        time += meet_spacing
+    write_backs_after = burst(time, 50)
+    time += meet_spacing
+
+    # Type 5 around the tap load of a valid ONU, one ONU for each offset. A
+    # packet in the cycle of the tap load counts as earlier: the burst starts
+    # from the initial taps and its write-back stands.
+    tap_loads = []
+    for offset, onu in zip(sweep, range(52, 59)):
+        run.optional_onus.add(onu)
+        prepared = burst(time, onu)
+        victim = burst(time + meet_spacing, onu)
+        target = tap_load_at(run.nominal(), *victim) + 4 * offset
+        packet = model.packet_invalidate_all() | filler()
+        place(target, packet)
+        after = burst(time + 2 * meet_spacing, onu)
+        tap_loads.append((5, offset, prepared, victim, packet, target, after))
+        time += 3 * meet_spacing
+
+    # the same sweep with a type 4 naming the loading ONU
+    for offset, onu in zip(sweep, range(32, 39)):
+        run.optional_onus.add(onu)
+        prepared = burst(time, onu)
+        victim = burst(time + meet_spacing, onu)
+        target = tap_load_at(run.nominal(), *victim) + 4 * offset
+        packet = model.packet_invalidate(onu)
+        place(target, packet)
+        after = burst(time + 2 * meet_spacing, onu)
+        tap_loads.append((4, offset, prepared, victim, packet, target, after))
+        time += 3 * meet_spacing
+
+    # A type 5 offered while rst_n is low waits for mac_ready. Another follows
+    # the next rst_n pulse in the first cycle of mac_ready. Either one finds
+    # every valid bit clear, and the next write-back of ONU 60 stands.
+    resets = []
+    for kind in (model.KIND_MAC, model.KIND_MAC_AFTER_RESET):
+        before = burst(time, 60)
+        time += spacing
+        run.reset(time)
+        packet = model.packet_invalidate_all() | filler()
+        if kind == model.KIND_MAC:
+            run.mac(time + RESET_CYCLES // 2, packet)
+        else:
+            run.mac_after_reset(packet)
+        run.time_references.append((run.reset_end + model.NOMINAL.reset_sync, 0))
+        time = run.reset_end + 100
+        one_pass(time)
+        run.set_time(time, 0x100000 * (len(resets) + 6))
+        time += 600
+        after = [burst(time, 60, offset=0), burst(time + spacing, 60, offset=0)]
+        resets.append((run.reset_end - RESET_CYCLES, run.reset_end, before, packet, after))
+        time += 2 * spacing
+
+    # A type 5 cancels the write-back of ONU 24, and cap_rst_n then abandons
+    # that burst. The pulse starts 120 clk_fast cycles after the type 5, well
+    # before the replay ends at the fast corner. The cancel must end with the
+    # abandoned burst, so ONU 25 writes back and then uses its stored taps,
+    # while ONU 24 stays invalid.
+    abandon_prepared = burst(time, 24)
+    abandon_victim = burst(time + meet_spacing, 24)
+    loaded = tap_load_at(run.nominal(), *abandon_victim)
+    abandon_packet = model.packet_invalidate_all() | filler()
+    place(loaded + 120, abandon_packet)
+    abandon_cut = loaded + 240
+    resumed, _ = run.cap_reset(abandon_cut)
+    time = max(time + 2 * meet_spacing, resumed)
+    abandon_after = [burst(time, 25), burst(time + meet_spacing, 25), burst(time + 2 * meet_spacing, 24)]
+    time += 3 * meet_spacing
+    run.end(time + 400)
+    run.contrasts.append(("type 5 discarded", {"discard_invalidate_all": True}))
+
+    def fresh(result):
+        return not result.stored_used and result.start_step == class_three and result.converged
+
+    def coverage(system):
+        cycle = executed(system, everyone)
+        earlier = [r for r in system.results if r.time < cycle]
+        expect(len(earlier) == 64 and all(r.converged for r in earlier), "every ONU valid before the type 5")
+        expect([(r.onu, r.burst_time) for r in earlier] == written, "first bursts in order")
+        expect(tap_load_at(system, *cleared[0]) > cycle, "type 5 before the next tap load")
+        results = [result_of(system, *key) for key in cleared]
+        expect(all(fresh(r) for r in results), "every ONU starts from the initial taps after the type 5")
+        expect(sorted(r.onu for r in results) == list(range(64)), "all 64 ONUs after the type 5")
+
+    def held_behind_queue(system):
+        cycle = executed(system, held)
+        loaded = tap_load_at(system, *queued[0])
+        first = result_of(system, *queued[0])
+        expect(executed(system, model.packet_descriptor(*queued[5])) == cycle - 4,
+               "type 5 directly behind the last descriptor")
+        expect(loaded > waiting[0] - lead, "type 5 offered before the tap load")
+        expect(loaded < cycle < first.time, "type 5 between the tap load and the write-back")
+        expect(first.stored_used and not first.converged, "first burst from stored taps, write-back cancelled")
+        expect(all(fresh(result_of(system, *key)) for key in queued[1:]), "later bursts first-seen")
+
+    def back_to_back(system):
+        for prepared, victim, packets, after in pairs:
+            cycles = [executed(system, packet) for packet in packets]
+            result = result_of(system, *victim)
+            expect(cycles[1] == cycles[0] + 4, "back-to-back packets in consecutive clk_quarter cycles")
+            expect(tap_load_at(system, *victim) < cycles[0] and cycles[1] < result.time,
+                   "both packets during the burst")
+            expect(all(result_of(system, *key).converged for key in prepared), "ONUs 20 and 21 valid")
+            expect(result.stored_used and not result.converged, "burst of ONU 20 cancelled")
+            expect(all(fresh(result_of(system, *key)) for key in after), "ONUs 20 and 21 first-seen after")
+
+    def with_set(system):
+        for prepared, victim, packets, after in settings:
+            cycles = [executed(system, packet) for packet in packets]
+            expect(cycles[1] == cycles[0] + 4, "set and type 5 in consecutive clk_quarter cycles")
+            expect(all(result_of(system, *key).converged for key in prepared), "ONUs 30 and 31 valid")
+            if victim is None:
+                expect(tap_load_at(system, *after[0]) > cycles[1] > result_of(system, *prepared[1]).time,
+                       "set and type 5 with the engine idle")
+            else:
+                result = result_of(system, *victim)
+                expect(tap_load_at(system, *victim) < cycles[0] and cycles[1] < result.time,
+                       "type 5 and set during the burst")
+                expect(result.stored_used and not result.converged, "burst of ONU 30 cancelled")
+            expect(all(fresh(result_of(system, *key)) for key in after), "ONUs 30 and 31 first-seen after")
+
+    def write_back_sweep(system):
+        for offset, victim, packet, target in write_backs:
+            result = result_of(system, *victim)
+            expect(executed(system, packet) == result.time + 4 * offset, f"write-back offset {offset}")
+            expect(not result.stored_used and result.converged == (offset > 0),
+                   f"write-back offset {offset}: converged only after the write-back")
+        expect(fresh(result_of(system, *write_backs_after)), "ONU 50 first-seen after the sweep")
+        for offset, victim, packet, target in write_backs[1:]:
+            expect(not result_of(system, *victim).stored_used, "ONU 50 left invalid")
+
+    def tap_load_sweep(system):
+        for kind, offset, prepared, victim, packet, target, after in tap_loads:
+            label = f"type {kind} at tap load offset {offset}"
+            result = result_of(system, *victim)
+            expect(result_of(system, *prepared).converged, f"{label}: ONU valid")
+            expect(executed(system, packet) == tap_load_at(system, *victim) + 4 * offset, label)
+            if offset <= 0:
+                expect(fresh(result), f"{label}: initial taps, write-back stands")
+                expect(result_of(system, *after).stored_used, f"{label}: ONU valid after")
+            else:
+                expect(result.stored_used and not result.converged, f"{label}: cancelled")
+                expect(fresh(result_of(system, *after)), f"{label}: first-seen after")
+        expect(sorted(entry[:2] for entry in tap_loads) == [(kind, offset) for kind in (4, 5) for offset in sweep],
+               "both tap load sweeps complete")
+
+    def around_reset(system):
+        for start, end, before, packet, after in resets:
+            cycle = executed(system, packet)
+            since = [x for x, kind, *rest in system.trace if kind == "packet" and start <= x <= cycle]
+            expect(result_of(system, *before).converged, "ONU 60 valid before the reset")
+            expect(since == [cycle] and cycle > end, "type 5 first packet after the reset")
+            first, second = (result_of(system, *key) for key in after)
+            expect(fresh(first) and second.stored_used and second.converged, "ONU 60 after the reset")
+
+    def cancel_then_abandon(system):
+        cycle = executed(system, abandon_packet)
+        loaded = tap_load_at(system, *abandon_victim)
+        dropped = [x for x, kind, *rest in system.trace if kind == "abandon" and rest == [24]]
+        expect(result_of(system, *abandon_prepared).converged, "ONU 24 valid before the type 5")
+        expect(len(dropped) == 1 and loaded < cycle < abandon_cut <= dropped[0],
+               "type 5 after the tap load, cap_rst_n after the type 5")
+        expect(dropped[0] < tap_load_at(system, *abandon_after[0]), "abandon before the next tap load")
+        expect(not [r for r in system.results if (r.onu, r.burst_time) == abandon_victim],
+               "no result for the abandoned burst")
+        first, second, last = (result_of(system, *key) for key in abandon_after)
+        expect(fresh(first), "ONU 25 writes back after the abandon")
+        expect(second.stored_used and second.converged, "ONU 25 uses its stored taps")
+        expect(fresh(last), "ONU 24 still invalid after the abandon")
+
+    run.checks.extend([coverage, held_behind_queue, back_to_back, with_set, write_back_sweep, tap_load_sweep,
+                       around_reset, cancel_then_abandon])
+    return run
+
+
+def lost_count():
+    """Lost-preamble counts in the headers at 1, 2, 4 and so on to 128, then 255 and 0 after the wrap."""
+    run = Run("lost_count", seed=1414)
+    stations = onus(run.rng, (33, 34))
+    run.set_time(0, 0xC00000)
+    # The short preambles reuse one stored preamble. Each has four beats and
+    # is abandoned by the next cap_start, so each counts as lost. Between the
+    # bursts the bank is free, so none is dropped for full banks.
+    cut = len(run.preambles)
+    run.preambles.append(run.samples(with_phase(stations[33], run.rng)))
+    time = 2000
+    run.burst(time, 33, with_phase(stations[33], run.rng))
+    totals = [0]
+    for count in (1, 1, 2, 4, 8, 16, 32, 64, 127, 1):
+        # after the last header has been sent
+        time += SERVICE_FAST + 1000
+        for k in range(count):
+            run.preamble(time, None, beats=4, index=cut)
+            time += 12
+        time += 200
+        run.burst(time, 34 if len(totals) % 2 else 33, with_phase(stations[34 if len(totals) % 2 else 33], run.rng))
+        totals.append(totals[-1] + count & 0xFF)
+    run.end(time + SERVICE_FAST + 1000)
+
+    def visible(system):
+        counts = [r.header >> 80 & 0xFF for r in system.results]
+        expect(counts == totals, f"lost counts {counts}, expected {totals}")
+        gray = [n ^ n >> 1 for n in counts]
+        expect(all(any(g >> bit & 1 for g in gray) for bit in range(8)), "every bit of the Gray count set in a header")
+    run.checks.append(visible)
+    return run
+
+
+
+# Draws of saturating_burst() that together store a tap part of -2.0 (-512,
+# the most negative 10-bit value) in every lane of the xx imaginary part and of
+# the xy real part: draws 1000 to 1039, 2000 to 2039 and so on to 6039 were
+# tried, and these four cover all fourteen.
+SATURATING_DRAWS = (4033, 3027, 2005, 1020)
+MOST_NEGATIVE = -512
+DEFAULTS = model.Config()
+
+
+def saturating_burst(draw):
+    """A weak burst and the register settings under which its taps saturate.
+
+    The samples are scaled to 6 to 16 instead of 64, so the CMA drives the
+    taps towards a modulus that they cannot reach, and the largest MSE
+    threshold lets the burst converge and write its saturated taps back."""
+    rng = np.random.default_rng(draw)
+    settings = {"modulus": int(rng.choice([0xFFF, 0x800, 0x400])), "amplitude": int(rng.choice([127, 255])),
+                "mse_threshold": 0xFFFF, "mse_shift": 1,
+                "step_codes": int(rng.choice([0x0000, 0x1111, 0x2222]))}
+    link = channel.Channel(alpha=float(rng.uniform(0, 90)), phi=float(rng.uniform(-180, 180)),
+                           dgd=float(rng.uniform(0, 20)), cd=float(rng.uniform(0, 100)),
+                           phase=float(rng.uniform(-180, 180)), snr=20.0, scale=float(rng.choice([6, 8, 12, 16])))
+    samples, _ = channel.burst(link, rng)
+    return settings, link, samples
+
+
+class WrappedMirror(model.Equalizer):
+    """A tap load whose mirror of one lane negates -2.0 without saturation."""
+    lane = 0
+    part = "xx"
+
+    def load(self, word):
+        super().load(word)
+        other = self.taps - 1 - self.lane
+        if self.part == "xx" and self.acc_q[0][self.lane] == MOST_NEGATIVE << 10:
+            self.acc_q[3][other] = MOST_NEGATIVE << 10
+        if self.part == "xy" and self.acc_i[1][self.lane] == MOST_NEGATIVE << 10:
+            self.acc_i[2][other] = MOST_NEGATIVE << 10
+
+
+def saturation():
+    """Stored taps at -2.0, whose mirrors the next tap load saturates, in every lane."""
+    run = Run("saturation", seed=1515)
+    run.set_time(0, 0x300000)
+    pairs = []
+    time = 2000
+    for onu, draw in zip((12, 25, 50, 63), SATURATING_DRAWS):
+        settings, link, samples = saturating_burst(draw)
+        # written during the previous acquisition, after its tap load
+        for name, value in settings.items():
+            run.write(max(time - SERVICE_FAST // 2, 100), name, value)
+        run.burst(time, onu, link, samples=samples)
+        # The next burst, at the reset settings and the usual scale, starts
+        # from the saturated taps.
+        time += SERVICE_FAST
+        for name in settings:
+            run.write(time - SERVICE_FAST // 2, name, getattr(DEFAULTS, name if name != "mse_shift" else "mse_shift_field"))
+        second, _ = run.burst(time, onu, with_phase(dataclasses.replace(link, scale=64.0), run.rng))
+        time += SERVICE_FAST
+        pairs.append((onu, settings, second))
+    run.end(time + 400)
+
+    def mirrored_load(system):
+        results = system.results
+        expect(len(results) == 2 * len(pairs), f"{len(results)} results, expected {2 * len(pairs)}")
+        covered = set()
+        for index, (onu, settings, second) in enumerate(pairs):
+            first, again = results[2 * index], results[2 * index + 1]
+            expect(first.onu == onu and again.onu == onu, "results in burst order")
+            expect(first.converged and not first.stored_used, f"ONU {onu}: first burst from the initial taps, converged")
+            expect(again.stored_used, f"ONU {onu}: second burst from the stored taps")
+            taps = first.acquisition.taps
+            lanes = [("xx", k) for k in range(run.taps) if taps[0][k][1] == MOST_NEGATIVE]
+            lanes += [("xy", k) for k in range(run.taps) if taps[1][k][0] == MOST_NEGATIVE]
+            covered.update(lanes)
+            config = model.Config()
+            word = model.StoreWord(taps, first.burst_time, 0)
+            plain = model.acquire(run.preambles[second], word, again.start_step, config, run.taps)
+            expect(plain.taps == again.acquisition.taps, f"ONU {onu}: second burst starts from the first burst's taps")
+            # each saturated mirror must show in the second burst's result
+            for part, lane in lanes:
+                WrappedMirror.part, WrappedMirror.lane = part, lane
+                saved, model.Equalizer = model.Equalizer, WrappedMirror
+                try:
+                    wrapped = model.acquire(run.preambles[second], word, again.start_step, config, run.taps)
+                finally:
+                    model.Equalizer = saved
+                expect((wrapped.taps, wrapped.mse_x, wrapped.mse_y, wrapped.switched)
+                       != (plain.taps, plain.mse_x, plain.mse_y, plain.switched),
+                       f"ONU {onu}: an unsaturated mirror of {part} lane {lane} gives the same result")
+        every = {(part, k) for part in ("xx", "xy") for k in range(run.taps)}
+        expect(covered == every, f"lanes without a stored -2.0: {sorted(every - covered)}")
+    run.checks.append(mirrored_load)
+    return run
+
 RUNS = {
     "workload": workload,
     "reset_fast": reset_fast,
@@ -860,6 +1314,9 @@ RUNS = {
     "phase": phase,
     "failure": failure,
     "registers": registers,
+    "invalidate_all": invalidate_all,
+    "lost_count": lost_count,
+    "saturation": saturation,
 }
 
 
diff --git a/rtl/beq_parser.sv b/rtl/beq_parser.sv
index f03f5c2..21dcd4a 100644
--- a/rtl/beq_parser.sv
+++ b/rtl/beq_parser.sv
@@ -12,6 +12,7 @@ module beq_parser (
   output logic        descriptor_command,
   output logic        time_command,
   output logic        invalidate_command,
+  output logic        invalidate_all_command,
   output logic [5:0]  command_onu,
   output logic [23:0] command_time,
   output logic [11:0] config_modulus,
@@ -32,6 +33,7 @@ module beq_parser (
   localparam logic [3:0] TYPE_CONFIG     = 4'd2;
   localparam logic [3:0] TYPE_TIME       = 4'd3;
   localparam logic [3:0] TYPE_INVALIDATE = 4'd4;
+  localparam logic [3:0] TYPE_INVALIDATE_ALL = 4'd5;
 
   logic [35:0] port_data;                   // type, address, data
   logic        port_valid;
@@ -125,11 +127,13 @@ module beq_parser (
       config_command     <= 1'b0;
       time_command       <= 1'b0;
       invalidate_command <= 1'b0;
+      invalidate_all_command <= 1'b0;
     end else begin
       descriptor_command <= take & (head_type == TYPE_DESCRIPTOR);
       config_command     <= take & (head_type == TYPE_CONFIG);
       time_command       <= take & (head_type == TYPE_TIME);
       invalidate_command <= take & (head_type == TYPE_INVALIDATE);
+      invalidate_all_command <= take & (head_type == TYPE_INVALIDATE_ALL);
     end
   end
 
diff --git a/rtl/beq_sequencer.sv b/rtl/beq_sequencer.sv
index c43e4a7..ce218c6 100644
--- a/rtl/beq_sequencer.sv
+++ b/rtl/beq_sequencer.sv
@@ -7,6 +7,7 @@ module beq_sequencer (
   input  logic        descriptor_command,
   input  logic        time_command,
   input  logic        invalidate_command,
+  input  logic        invalidate_all_command,
   input  logic [5:0]  command_onu,
   input  logic [23:0] command_time,
   output logic [2:0]  queue_count,
@@ -301,7 +302,7 @@ module beq_sequencer (
     if (start_burst) begin
       burst_onu         <= bank_onu[0];
       burst_time        <= bank_time[0];
-      stored_used       <= onu_valid[bank_onu[0]] & ~(invalidate_command & (command_onu == bank_onu[0]));
+      stored_used       <= onu_valid[bank_onu[0]] & ~(invalidate_command & (command_onu == bank_onu[0])) & ~invalidate_all_command;
       stored_age        <= onu_age[bank_onu[0]];
       shadow_threshold  <= config_mse_threshold;
       shadow_passes     <= ((config_passes == 4'd0) | (config_passes > 4'd8)) ? 4'd8 : config_passes;
@@ -353,9 +354,10 @@ module beq_sequencer (
   end
 
   // TAP STORE ACCESS
-  // A write-back is cancelled by an invalidate of the same ONU at any time
-  // after the tap load, including the cycle of the write-back itself.
-  assign cancel_now = invalidate_command & (command_onu == burst_onu);
+  // A write-back is cancelled by an invalidate of the same ONU, or by an
+  // invalidate of all ONUs, at any time after the tap load, including the
+  // cycle of the write-back itself.
+  assign cancel_now = invalidate_command & (command_onu == burst_onu) | invalidate_all_command;
   assign result_now = (state == STATE_RUN) & pass_done & last_pass & ~cap_reset_seen;
   assign write_back = result_now & mse_below & ~cancelled & ~cancel_now;
 
@@ -499,7 +501,7 @@ module beq_sequencer (
         onu_valid[onu] <= 1'b0;
         onu_age[onu]   <= 2'd2;
       end else begin
-        if (invalidate_command & (command_onu == 6'(onu))) begin
+        if (invalidate_command & (command_onu == 6'(onu)) | invalidate_all_command) begin
           onu_valid[onu] <= 1'b0;
         end else if (write_back & (burst_onu == 6'(onu))) begin
           onu_valid[onu] <= 1'b1;
diff --git a/rtl/dogfish_beq.sv b/rtl/dogfish_beq.sv
index 621f922..3055d2b 100644
--- a/rtl/dogfish_beq.sv
+++ b/rtl/dogfish_beq.sv
@@ -51,6 +51,7 @@ module dogfish_beq #(
   logic        descriptor_command;
   logic        time_command;
   logic        invalidate_command;
+  logic        invalidate_all_command;
   logic [5:0]  command_onu;
   logic [23:0] command_time;
   logic [11:0] config_modulus;
@@ -311,6 +312,7 @@ module dogfish_beq #(
     .descriptor_command     (descriptor_command),
     .time_command           (time_command),
     .invalidate_command     (invalidate_command),
+    .invalidate_all_command (invalidate_all_command),
     .command_onu            (command_onu),
     .command_time           (command_time),
     .queue_count            (queue_count),
@@ -385,6 +387,7 @@ module dogfish_beq #(
     .descriptor_command     (descriptor_command),
     .time_command           (time_command),
     .invalidate_command     (invalidate_command),
+    .invalidate_all_command (invalidate_all_command),
     .command_onu            (command_onu),
     .command_time           (command_time),
     .config_modulus         (config_modulus),
diff --git a/tb/beq_xcheck_tb.sv b/tb/beq_xcheck_tb.sv
index 1bdd700..0d0d78a 100644
--- a/tb/beq_xcheck_tb.sv
+++ b/tb/beq_xcheck_tb.sv
@@ -66,6 +66,25 @@ module beq_xcheck_tb;
     end
   end
 
+  // DURING RESET (release 1.5)
+  // While rst_n is low, mac_ready is low and no result is sent. The first
+  // pulse starts with every register unknown and lasts RESET_CYCLES; from
+  // cycle RESET_KNOWN of it on, both outputs must be known and low.
+  localparam int RESET_KNOWN = 16;
+  int reset_cycle = 0;
+
+  always @(negedge clk_fast) begin
+    if (!checking && rst_n === 1'b0) begin
+      reset_cycle++;
+      if (reset_cycle > RESET_KNOWN && (mac_ready !== 1'b0 || tap_valid !== 1'b0)) begin
+        $error("mac_ready %b, tap_valid %b in cycle %0d of reset", mac_ready, tap_valid, reset_cycle);
+        errors++;
+      end
+      if (errors >= 4)
+        $fatal(1, "four-state check failed");
+    end
+  end
+
   logic valid_before = 1'b0;
   always @(negedge clk_fast) begin
     if (checking && tap_valid === 1'b1 && !valid_before)
@@ -137,7 +156,7 @@ module beq_xcheck_tb;
     if (results == 0)
       $error("no result within %0d cycles", RUN_CYCLES);
     else if (errors == 0)
-      $display("four-state check passed: %0d result, no unknown control output", results);
+      $display("reset check passed: %0d result, mac_ready and tap_valid low from cycle %0d of reset and known after it", results, RESET_KNOWN + 1);
     $finish;
   end
 
diff --git a/tb/formal/sequencer_load.sv b/tb/formal/sequencer_load.sv
index 4a93b58..2a48607 100644
--- a/tb/formal/sequencer_load.sv
+++ b/tb/formal/sequencer_load.sv
@@ -7,6 +7,7 @@ module sequencer_load #(
   input logic        descriptor_command,
   input logic        time_command,
   input logic        invalidate_command,
+  input logic        invalidate_all_command,
   input logic [5:0]  command_onu,
   input logic [23:0] command_time,
   input logic [11:0] config_modulus,
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 32c94a0..86c664c 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -112,6 +112,46 @@ Every run starts by setting the time base with a MAC packet. At the nominal timi
 
 The expected y filters of a constrained result are not exact negations of the x filters at 10 bits. The mirror is applied to the 20-bit accumulators, so a negated part reads -w or -w-1 after the shift.
 
+Release 1.5 case
+----------------
+
+``invalidate_all`` checks packet type 5 (invalidate all) of release 1.5. It is generated with ``python3 model/make_cases.py invalidate_all`` in the working copy that carries the release 1.5 RTL, and its folder is not committed as data. The testbench accepts only the twelve runs above, so the case runs in a copy of it made in a build folder, with the module renamed ``beq_eco_tb`` and ``invalidate_all`` added to the run list. The case has 475 events and 228 expected results (30 of them optional) over 226,736 clk_fast cycles, and takes about 5 s in the simulator.
+
+Every burst runs one pass with a threshold of 0xFFFF, so each burst that is not cancelled writes back. Every type 5 but the first carries a different pattern in its ignored bits. The generator checks that the nominal model executes each placed packet in its intended cycle, and checks the outcome of each meet.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Meet
+     - What it checks
+   * - All ONUs
+     - 64 bursts make every ONU valid. A type 5 with its ignored bits clear follows with the engine idle, and the next burst of each of the 64 ONUs starts from the initial taps with the class 3 step (header bit 16 at 0, step code 5).
+   * - Queue full
+     - Six descriptors and a type 5 on consecutive clk_fast cycles. The fifth and sixth descriptors find the queue full, so the type 5 executes three clk_quarter cycles after the second bank pairs. The first burst, loaded before that, starts from its stored taps and its write-back is cancelled. The five bursts after it start from the initial taps.
+   * - Type 4 and type 5
+     - Back to back in both orders, in consecutive clk_quarter cycles during a burst of ONU 20, whose write-back is cancelled. ONUs 20 and 21 are first-seen afterwards.
+   * - Time base set
+     - A set and then a type 5 with the engine idle, and a type 5 and then a set during a burst of ONU 30. That burst keeps its burst time and loses its write-back. Later descriptors pair on the new time base, and ONUs 30 and 31 are first-seen.
+   * - Write-back
+     - Seven bursts of ONU 50, with a type 5 from three clk_quarter cycles before to three after the write-back. The nominal model cancels the write-back up to and including the cycle of the write-back. The corners disagree on the side, so these results are optional, but every next burst of ONU 50 must start from the initial taps.
+   * - Tap load
+     - ONUs 52 to 58, each valid, with a type 5 from three clk_quarter cycles before to three after the tap load. Up to and including the cycle of the tap load, the burst starts from the initial taps and its write-back stands, and the ONU's next burst uses the stored taps. Later, the burst starts from the stored taps and is cancelled. The model loads the taps in the pairing cycle, and the interface fixes the tap load against a packet's arrival no closer than one clk_quarter cycle, so the run adds two timings with packet execution one cycle earlier and later. The results next to the tap load are then optional, and each must still be one of the two consistent outcomes.
+   * - Tap load, type 4
+     - ONUs 32 to 38, the same sweep with a type 4 packet that names the loading ONU. The outcomes on each side of the tap load, the two added timings and the optional results are those of the type 5 sweep.
+   * - ``rst_n``
+     - A type 5 offered while ``rst_n`` is low is taken once ``mac_ready`` rises, and another follows the next pulse in the first cycle of ``mac_ready`` (kind 5). Both find every valid bit clear. ONU 60 then writes back and its next burst uses the stored taps.
+   * - ``cap_rst_n``
+     - ONU 24 is made valid. During its next burst a type 5 executes 30 clk_quarter cycles after the tap load, which cancels the write-back, and ``cap_rst_n`` falls 30 clk_quarter cycles later for 32 clk_cap cycles, in the replay at every timing. The burst is abandoned with no result. The next burst, of ONU 25, starts on or after the sixth clk_cap edge after the release. It starts from the initial taps and writes back (converged = 1), and the burst of ONU 25 after it uses the stored taps (header bit 16 at 1), so the cancel ends with the abandoned burst. A last burst of ONU 24 starts from the initial taps, because the abandon leaves the valid bit as the type 5 left it.
+
+The generator also runs the case with type 5 discarded, as release 1.4 does, and requires other results at every timing.
+
+Release 1.5 bench cases
+-----------------------
+
+``lost_count`` tests release 1.4's lost-preamble count, which crosses from the capture side to the read side in Gray code, and which the twelve runs take no higher than 2. It is generated and run like ``invalidate_all`` (``python3 model/make_cases.py lost_count``, 280 events and 11 results over 68,672 clk_fast cycles). Short preambles of four beats, each abandoned by the next ``cap_start`` and so counted as lost, come in groups of 1, 1, 2, 4, 8, 16, 32, 64, 127 and 1 after each header has been sent, and a burst follows each group. The headers then show lost counts 0, 1, 2, 4, 8, 16, 32, 64, 128, 255 and 0 after the wrap, so each bit of the Gray-coded count is set in some header and clear in another. The generator checks both.
+
+``saturation`` tests release 1.4's tap load at the most negative stored tap part. A tap load builds the y filters from the mirror lane's stored x filters, and the negation of the imaginary part of xx and of the real part of xy saturates there: -2.0 (-512 at 10 bits, 20'h80000 in the accumulator) becomes +2.0 less one step. No other case stores such a part. It is generated and run like ``invalidate_all`` (``python3 model/make_cases.py saturation``, 58 events and 8 results over 39,200 clk_fast cycles). Four ONUs each send a weak burst (samples scaled to 6 to 16) under settings that drive the taps into saturation and let the burst converge (MSE threshold 0xFFFF), and then a burst at the reset settings and the usual scale, which starts from the saturated taps. The four draws of the weak burst are chosen so that the first bursts together store -2.0 in every lane of both parts. The generator checks that, and for each such part it runs the second burst again with that mirror negated without saturation and requires another result.
+
 PLL placeholder
 ---------------
 
