import argparse
import dataclasses
import os
import pathlib
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import beq_model as model
import channel

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/make_cases.py"

HALF = 2                        # clk_fast cycles per clk_half cycle
RESET_CYCLES = 64
CAP_RESET_CYCLES = 32
SUSTAINED_SPACING = 2300        # clk_half cycles between preamble ends
CLOSE_SPACING = 1890
STREAM_BANKS = 32
STREAM_DESCRIPTORS = 800
SWEEP_ATTEMPTS = 50
OPTIONAL_BIT = 179              # in an expected header: a reset may cut this result


class Run:
    def __init__(self, name, seed, taps=model.TAPS):
        self.name = name
        self.taps = taps
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.preambles = []
        self.time_references = []
        self.config = model.Config()
        self.reset_end = None
        self.checks = []
        self.contrasts = []
        self.optional_onus = set()
        self.expected = []
        self.cache = {}
        self.timings = []

    # stimulus

    def add(self, time, kind, argument=0, data=0):
        self.events.append(model.Event(int(time), kind, argument, data))

    def mac(self, time, packet):
        self.add(time, model.KIND_MAC, 0, packet)

    def set_time(self, time, value):
        self.mac(time, model.packet_time(value))
        self.time_references.append((time + model.NOMINAL.mac_latency, value))

    def write(self, time, name, value):
        self.mac(time, model.packet_config(model.REGISTER_ADDRESS[name], value))
        if name in ("window", "capture_latency"):
            setattr(self.config, name, value)

    def descriptor(self, time, onu, start):
        self.mac(time, model.packet_descriptor(onu, start))

    def invalidate(self, time, onu):
        self.mac(time, model.packet_invalidate(onu))

    def invalidate_all(self, time, filler=0):
        """Type 5 with `filler` in the bits that the packet ignores."""
        packet = model.packet_invalidate_all() | filler & ((1 << 60) - 1)
        self.mac(time, packet)
        return packet

    def preamble(self, time, samples, beats=64, idle=0, kind=model.KIND_PREAMBLE, index=None):
        """Send `samples` as a new preamble, or the stored preamble `index` again."""
        if index is None:
            index = len(self.preambles)
            self.preambles.append(samples)
        self.add(time, kind, index | (beats << 8) | (idle << 16))
        return index

    def samples(self, link, seed=None):
        rng = self.rng if seed is None else np.random.default_rng(seed)
        samples, _ = channel.burst(link, rng)
        return samples

    def burst(self, time, onu, link, lead=800, offset=None, samples=None, kind=model.KIND_PREAMBLE, index=None):
        """Preamble at `time` and its descriptor `lead` cycles before, inside the window."""
        if samples is None and index is None:
            samples = self.samples(link)
        margin = self.config.window - 2 * model.TIME_MARGIN
        if offset is None:
            offset = int(self.rng.integers(-margin, margin + 1))
        start = self.estimate(time) + offset & model.TIME_MASK
        self.descriptor(time - lead, onu, start)
        return self.preamble(time, samples, kind=kind, index=index), start

    def reset(self, time, cycles=RESET_CYCLES):
        self.add(time, model.KIND_RESET, cycles)
        self.reset_end = time + cycles

    def cap_reset(self, time, cycles=CAP_RESET_CYCLES):
        self.add(time, model.KIND_CAP_RESET, cycles)
        # sixth rising edge after the pulse: the first one with cap_rst_n high is start + cycles
        edge = model.first_cap_edge_at_or_after(time) + cycles + 5
        return int(model.cap_edge_time(edge)), edge

    def mac_after_reset(self, packet):
        self.add(self.reset_end, model.KIND_MAC_AFTER_RESET, 0, packet)
        if packet >> 60 == 3:
            self.time_references.append((self.reset_end + model.NOMINAL.ready_delay + model.NOMINAL.mac_latency,
                                         packet & model.TIME_MASK))

    def end(self, time):
        self.add(time, model.KIND_END)

    # nominal time base

    def count_at(self, time):
        reference, value = max((r for r in self.time_references if r[0] <= time), default=(0, 0))
        return value + (time - reference) / 4

    def estimate(self, time, edge=None):
        """Nominal estimated start time of a preamble whose event is at `time`."""
        if edge is None:
            edge = model.first_cap_edge_at_or_after(time)
        seen = model.cap_edge_time(edge + 63) + HALF * model.NOMINAL.publish
        return int(round(self.count_at(seen))) - self.config.capture_latency & model.TIME_MASK

    # expectations

    def ordered(self):
        return sorted(self.events, key=lambda event: event.time)

    def simulate(self):
        events = self.ordered()
        cache = {}
        outcomes = []
        for timing in [model.NOMINAL] + model.CORNERS + self.timings:
            system = model.System(events, self.preambles, timing, self.taps, cache)
            results = system.run()
            outcomes.append((timing.name, [r.words() for r in results], system))
        reference = outcomes[0][1]
        required = self.required(outcomes[0][2])
        for name, words, system in outcomes[1:]:
            if self.required(system) != required:
                raise model.Ambiguous(f"{self.name}: corner {name} gives another outcome\n"
                                      + summary(outcomes[0][2]) + "\n" + summary(system))
        self.merge(outcomes)
        closest = min(outcomes[0][2].window_margins, default=model.TIME_MARGIN + 2)
        if closest < model.TIME_MARGIN + 2:
            raise model.Ambiguous(f"{self.name}: a descriptor lies {closest} counts from its window edge")
        for check in self.checks:
            check(outcomes[0][2])
        for name, options in self.contrasts:
            for timing in [model.NOMINAL] + model.CORNERS:
                system = model.System(events, self.preambles, timing, self.taps, cache, **options)
                if [r.words() for r in system.run()] == reference:
                    raise AssertionError(f"{self.name}: {name} gives the same results at {timing.name}")
        return outcomes[0][2]

    def required(self, system):
        return [r.words() for r in system.results if r.onu not in self.optional_onus]

    def merge(self, outcomes):
        """Expected results with a flag for those that some corner does not give.

        Only ONUs in optional_onus may differ between corners. Every corner's
        results must then be the merged list less some optional results."""
        first = {}
        given = {}
        for _, words, system in outcomes:
            for result in system.results:
                key = tuple(result.words())
                first.setdefault(key, result)
                given[key] = given.get(key, 0) + 1
        ordered = sorted(first, key=lambda key: first[key].time)
        self.expected = [(list(key), given[key] < len(outcomes)) for key in ordered]
        for name, words, _ in outcomes:
            remaining = iter(ordered)
            if not all(tuple(w) in remaining for w in words):
                raise model.Ambiguous(f"{self.name}: corner {name} gives its results in another order")
            missing = [key for key in ordered if list(key) not in words]
            if any(first[key].onu not in self.optional_onus for key in missing):
                raise model.Ambiguous(f"{self.name}: corner {name} leaves out a required result")

    def executed_at(self, packet):
        """Cycle in which the nominal model executes the first copy of `packet`."""
        events = self.ordered()
        events.append(model.Event(events[-1].time + 20000, model.KIND_END))
        system = model.System(events, self.preambles, model.NOMINAL, self.taps)
        system.run()
        return next(x for x, *entry in system.trace if entry == ["packet", hex(packet)])

    def nominal(self):
        """Nominal model run of the events so far, to place packets on engine events."""
        events = self.ordered()
        events.append(model.Event(events[-1].time + 20000, model.KIND_END))
        system = model.System(events, self.preambles, model.NOMINAL, self.taps, self.cache)
        system.run()
        return system

    def write_files(self, folder):
        system = self.simulate()
        events = self.ordered()
        folder.mkdir(parents=True, exist_ok=True)
        lines = [f"{len(events):08x}", f"{len(self.preambles):08x}", f"{len(self.expected):08x}"]
        (folder / "counts.hex").write_text("\n".join(lines) + "\n")
        (folder / "events.hex").write_text("".join(f"{e.word():080x}\n" for e in events))
        beats = []
        for samples in self.preambles:
            beats.extend(channel.beat_words(samples))
        (folder / "preambles.hex").write_text("".join(f"{b:064x}\n" for b in beats))
        words = []
        for result, optional in self.expected:
            words.append(result[0] | optional << OPTIONAL_BIT)
            words.extend(result[1:])
        (folder / "expected.hex").write_text("".join(f"{w:045x}\n" for w in words))
        return system


def summary(system):
    lines = []
    for result in system.results:
        a = result.acquisition
        lines.append(f"  onu {result.onu:2d} time {result.burst_time:06x} step {result.start_step:2d}"
                     f" stored {int(result.stored_used)} conv {int(result.converged)}"
                     f" passes {a.passes} switched {int(a.switched)} cma {a.constrained_passes}"
                     f" mse {a.mse_x:5d} {a.mse_y:5d} counts {result.header >> 80 & 0xFF}"
                     f" {result.header >> 88 & 0xFF} {result.header >> 96 & 0xFF} at {result.time / HALF:6.0f}")
    return "\n".join(lines)


# RUNS

def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def mirrored(taps):
    """Mirror relation on 10-bit taps. The mirror is exact on the accumulators, so a negated
    part reads -w or -w - 1 after the shift, depending on the dropped fraction bits."""
    size = len(taps[0])
    for k in range(size):
        other = size - 1 - k
        if taps[3][other][0] != taps[0][k][0] or taps[2][other][1] != taps[1][k][1]:
            return False
        if taps[3][other][1] not in (-taps[0][k][1], -taps[0][k][1] - 1):
            return False
        if taps[2][other][0] not in (-taps[1][k][0], -taps[1][k][0] - 1):
            return False
    return True


def mirror_distance(taps):
    size = len(taps[0])
    worst = 0
    for k in range(size):
        other = size - 1 - k
        worst = max(worst, abs(taps[3][other][0] - taps[0][k][0]), abs(taps[3][other][1] + taps[0][k][1]),
                    abs(taps[2][other][0] + taps[1][k][0]), abs(taps[2][other][1] - taps[1][k][1]))
    return worst


SERVICE_FAST = SUSTAINED_SPACING * HALF


def onus(rng, numbers):
    table = {}
    for number in numbers:
        link = channel.Channel(alpha=float(rng.uniform(0, 90)), phi=float(rng.uniform(-180, 180)),
                               dgd=float(rng.uniform(5, 20)), pdl=float(rng.uniform(0, 1.5)),
                               cd=float(rng.uniform(-100, 100)), snr=20.0)
        table[number] = link
    return table


def with_phase(link, rng):
    return dataclasses.replace(link, phase=float(rng.uniform(-180, 180)))


def next_edge_time(edge):
    """Event time whose first clk_cap edge is `edge`."""
    return int(model.cap_edge_time(edge))


def back_to_back_time(time):
    """Event time of a preamble that starts on the edge after the last beat of one at `time`."""
    return next_edge_time(model.first_cap_edge_at_or_after(time) + 64)


def workload():
    run = Run("workload", seed=101)
    stations = onus(run.rng, (3, 17, 42, 60))
    run.set_time(0, 0x100000)
    time = 2000
    for onu in (3, 17, 42, 3, 60, 17, 42, 3):
        run.burst(time, onu, with_phase(stations[onu], run.rng))
        time += SERVICE_FAST

    # close pair with the engine idle before it
    time += 600 * HALF
    run.burst(time, 17, with_phase(stations[17], run.rng))
    run.burst(time + CLOSE_SPACING * HALF, 60, with_phase(stations[60], run.rng))
    run.end(time + CLOSE_SPACING * HALF + SERVICE_FAST * 2)
    return run


def reset_fast():
    run = Run("reset_fast", seed=202)
    stations = onus(run.rng, (5, 9, 12))
    run.set_time(0, 0x200000)
    run.burst(2000, 5, with_phase(stations[5], run.rng))
    run.burst(3000, 9, with_phase(stations[9], run.rng))
    # a third preamble finds both banks full, so the lost count is 1 before the reset
    run.preamble(3400, run.samples(with_phase(stations[12], run.rng)))
    run.reset(4600)
    run.mac_after_reset(model.packet_time(0x300000))

    # both stale banks must be gone: results only for the new bursts, counts from zero
    time = run.reset_end + 1500
    run.burst(time, 9, with_phase(stations[9], run.rng), lead=600)
    run.burst(time + SERVICE_FAST, 12, with_phase(stations[12], run.rng))

    # rst_n at beat 30 of a preamble whose descriptor is queued, while the bank
    # before it replays. The first packet after the reset is a descriptor,
    # offered from the release and taken in the first cycle of mac_ready. It
    # counts from the time base that restarts at zero.
    time += 2 * SERVICE_FAST + 400
    run.burst(time, 5, with_phase(stations[5], run.rng))
    cut_preamble = time + 600
    run.burst(cut_preamble, 9, with_phase(stations[9], run.rng), lead=300)
    run.reset(next_edge_time(model.first_cap_edge_at_or_after(cut_preamble) + 30))
    run.time_references.append((run.reset_end + model.NOMINAL.reset_sync, 0))
    later = run.reset_end + 1000
    run.mac_after_reset(model.packet_descriptor(12, run.estimate(later) + 20))
    run.preamble(later, run.samples(with_phase(stations[12], run.rng)))
    run.end(later + SERVICE_FAST + 400)
    return run


def reset_cap():
    run = Run("reset_cap", seed=303)
    stations = onus(run.rng, (6, 10, 13))
    run.set_time(0, 0x400000)
    # a descriptor without a preamble gives a missed count that the reset keeps
    run.descriptor(300, 44, run.estimate(600))
    run.burst(2000, 6, with_phase(stations[6], run.rng))
    run.burst(3000, 10, with_phase(stations[10], run.rng))
    run.preamble(3400, run.samples(with_phase(stations[13], run.rng)))

    # queued before the reset, paired with the preamble at the sixth clk_cap edge after it
    time, edge = run.cap_reset(4600)
    samples = run.samples(with_phase(stations[13], run.rng))
    run.descriptor(4200, 13, run.estimate(time, edge) + 10 & model.TIME_MASK)
    run.preamble(4600 + 48, samples, kind=model.KIND_PREAMBLE_AFTER_CAP_RESET)

    # ONU 6 keeps its state: no write-back happened, so it is still first-seen
    time = 4600 + SERVICE_FAST
    run.burst(time, 6, with_phase(stations[6], run.rng))

    # Two-pass bursts, each cut by cap_rst_n two clk_fast cycles later than the
    # one before, across the end of the first pass. Every one is abandoned, and
    # one of them sees the reset in the cycle in which its first pass ends.
    time += SERVICE_FAST + 400
    run.write(time - 600, "passes", 0x22)
    index = len(run.preambles)
    run.preambles.append(run.samples(with_phase(stations[10], run.rng)))
    for attempt in range(60):
        run.burst(time, 10, None, lead=400, index=index)
        cut = time + 560 + 2 * attempt
        run.cap_reset(cut)
        time = cut + 300

    # the engine and both banks are free again
    run.burst(time, 13, with_phase(stations[13], run.rng))

    # The phases up to the tap load resets draw from their own generator, so
    # that the earlier phases keep their stimulus.
    extra = np.random.default_rng(3031)

    # cap_rst_n at beat 40 of a preamble while the other bank replays. The
    # preamble at the sixth clk_cap edge after the pulse pairs with a
    # descriptor queued before it.
    time += SERVICE_FAST + 400
    run.burst(time, 13, None, offset=int(extra.integers(-40, 41)),
              samples=run.samples(with_phase(stations[13], extra), seed=3032))
    cut_preamble = time + 600
    run.preamble(cut_preamble, run.samples(with_phase(stations[6], extra), seed=3033))
    start, edge = run.cap_reset(next_edge_time(model.first_cap_edge_at_or_after(cut_preamble) + 40))
    run.descriptor(cut_preamble - 200, 6, run.estimate(start, edge) - 12 & model.TIME_MASK)
    run.preamble(cut_preamble + 100, run.samples(with_phase(stations[6], extra), seed=3034),
                 kind=model.KIND_PREAMBLE_AFTER_CAP_RESET)

    # One-pass bursts of an ONU that never converges, each cut by cap_rst_n two
    # clk_fast cycles later than the one before, across the end of the pass.
    # One of them sees the reset in the cycle in which the pass ends. The
    # timing corners differ on which bursts finish first, so their results are
    # optional, and a burst that finishes leaves the ONU as a cut one does.
    time += 2 * SERVICE_FAST
    run.write(time - 600, "passes", 0x21)
    run.write(time - 600, "mse_threshold", 0)
    run.optional_onus.add(15)
    sweep_index = len(run.preambles)
    run.preambles.append(run.samples(with_phase(stations[10], extra), seed=3035))
    for attempt in range(SWEEP_ATTEMPTS):
        run.burst(time, 15, None, lead=400, offset=int(extra.integers(-40, 41)), index=sweep_index)
        last_beat = next_edge_time(model.first_cap_edge_at_or_after(time) + 63)
        cut = last_beat + 490 + 2 * attempt
        run.cap_reset(cut)
        time = cut + 300

    # the engine is free again, with the earlier settings
    run.write(time - 200, "mse_threshold", 128)
    run.write(time - 200, "passes", 0x22)
    run.burst(time, 13, None, offset=int(extra.integers(-40, 41)),
              samples=run.samples(with_phase(stations[13], extra), seed=3036))

    # Resets one clk_fast cycle apart around the tap load, so that one of them
    # is seen in the cycle after the burst starts. Whether a bank paired before
    # the reset depends on the crossings, so no result may follow.
    time += SERVICE_FAST + 400
    for attempt in range(40):
        run.burst(time, 10, None, lead=400, index=index)
        last_beat = next_edge_time(model.first_cap_edge_at_or_after(time) + 63)
        cut = last_beat - 10 + attempt
        run.cap_reset(cut)
        time = cut + 600
    run.end(time + 400)
    return run


def back_to_back():
    run = Run("back_to_back", seed=404)
    stations = onus(run.rng, (11, 12, 14, 15, 16, 18))
    run.set_time(0, 0x500000)
    # back-to-back preambles start 22 counts apart, so the window must be narrower than that
    run.write(0, "window", 11)
    first = 2000
    second = back_to_back_time(first)
    third = back_to_back_time(second)
    run.burst(first, 11, with_phase(stations[11], run.rng), offset=0)
    run.burst(second, 12, with_phase(stations[12], run.rng), lead=700, offset=0)
    # dropped at the port, so its descriptor expires as missed
    run.descriptor(1200, 14, run.estimate(third))
    run.preamble(third, run.samples(with_phase(stations[14], run.rng)))

    def alone(system):
        result = system.results[1]
        single = model.acquire(run.preambles[1], None, model.Config().step_code(3), model.Config(), run.taps)
        expect(result.onu == 12 and result.acquisition.taps == single.taps, "second burst differs from itself alone")
    run.checks.append(alone)

    # closer pair than the sustained spacing, then a preamble while both banks are full
    time = first + 3 * SERVICE_FAST
    run.write(time - 2000, "window", 64)
    run.burst(time, 15, with_phase(stations[15], run.rng))
    run.burst(time + 1200 * HALF, 16, with_phase(stations[16], run.rng))
    run.descriptor(time + 1300 * HALF, 18, run.estimate(time + 1600 * HALF))
    run.preamble(time + 1600 * HALF, run.samples(with_phase(stations[18], run.rng)))
    run.end(time + 1200 * HALF + 2 * SERVICE_FAST)
    return run


def pairing():
    run = Run("pairing", seed=505)
    stations = onus(run.rng, range(20, 32))
    run.set_time(0, 0x600000)
    microsecond = 1062.5
    first = 2000
    second = first + int(microsecond)
    third = first + int(2 * microsecond)
    run.burst(first, 20, with_phase(stations[20], run.rng))
    # a future descriptor ahead of the second one leaves as missed when the second pairs
    run.descriptor(first + 100, 21, run.estimate(second) + run.config.window + 40 & model.TIME_MASK)
    run.burst(second, 22, with_phase(stations[22], run.rng), lead=500)
    run.descriptor(first + 700, 23, run.estimate(third) + 5 & model.TIME_MASK)
    run.preamble(third, run.samples(with_phase(stations[23], run.rng)))

    # truncated preamble, abandoned by the next cap_start into the same bank
    time = first + 2 * SERVICE_FAST + 600
    run.preamble(time, run.samples(with_phase(stations[24], run.rng)), beats=40, idle=1)
    run.burst(time + 400, 24, with_phase(stations[24], run.rng))

    # descriptor with no preamble, and a preamble with no descriptor
    time += SERVICE_FAST
    run.descriptor(time, 25, run.estimate(time + 200))
    time += 1200
    run.preamble(time, run.samples(with_phase(stations[26], run.rng)))

    # silent ONUs fill the queue; the live descriptor waits behind them until they expire
    time += 1200
    for onu in (27, 28, 29, 30):
        run.descriptor(time, onu, run.estimate(time + 100))
    live = time + 2400
    run.burst(live, 31, with_phase(stations[31], run.rng), lead=2400 - 8)

    # Expiry held off by an unmatched bank. A stream of stale descriptors keeps
    # the queue refilled as fast as its head expires, and back-to-back preambles
    # with no descriptor meet it. Each bank after the first costs the stream one
    # cycle, so the time base set behind it lands STREAM_BANKS - 1 counts late.
    # A block that expires in a bank cycle loses no cycle and pairs the second
    # of the two descriptors behind the set, where the block pairs the first.
    time = live + SERVICE_FAST + 400
    run.set_time(time, 0x610000)
    stream = time + 200
    stale = int(run.count_at(stream)) - 2000 & model.TIME_MASK
    for k in range(STREAM_DESCRIPTORS):
        run.descriptor(stream, 32 + k % 8, stale)
    index = run.preamble(stream + 160, run.samples(with_phase(stations[26], run.rng)))
    edge = model.first_cap_edge_at_or_after(stream + 160)
    for _ in range(STREAM_BANKS - 1):
        edge += 64
        run.preamble(next_edge_time(edge), None, index=index)
    run.mac(stream, model.packet_time(0))
    setting = run.events[-1]
    set_at = run.executed_at(setting.data)
    value = int(run.count_at(set_at)) + 0x200 & model.TIME_MASK
    setting.data = model.packet_time(value)
    run.time_references.append((set_at, value))
    last = set_at + 200
    estimate = run.estimate(last)
    run.descriptor(stream, 28, estimate - (run.config.window - 16) & model.TIME_MASK)
    run.descriptor(stream, 29, estimate - (run.config.window - 48) & model.TIME_MASK)
    run.preamble(last, run.samples(with_phase(stations[28], run.rng)))
    run.end(last + SERVICE_FAST + 400)
    run.contrasts.append(("expiry in a bank cycle", {"bank_cycle_expiry": True}))

    def first_of_two(system):
        result = system.results[-1]
        expect(result.onu == 28, "the burst behind the stream must pair with the first descriptor")
    run.checks.append(first_of_two)
    return run


def distinctive(samples, value):
    samples = list(samples)
    for n in range(4):
        samples[n] = tuple(value if i % 2 == 0 else -value for i in range(8))
    return samples


def first_onu():
    run = Run("first_onu", seed=606)
    stations = onus(run.rng, (33, 34))
    run.set_time(0, 0x700000)
    other = run.samples(with_phase(stations[34], run.rng))
    other = other[:-4] + [tuple(-90 if i % 2 == 0 else 90 for i in range(8))] * 4
    run.burst(2000, 34, stations[34], samples=other)

    samples = distinctive(run.samples(with_phase(stations[33], run.rng)), 85)
    time = back_to_back_time(2000)
    run.burst(time, 33, stations[33], samples=samples)
    time = 2000 + 2 * SERVICE_FAST
    run.burst(time, 33, with_phase(stations[33], run.rng))
    run.end(time + SERVICE_FAST + 400)
    return run


def config():
    run = Run("config", seed=707)
    stations = onus(run.rng, (36, 37, 38))
    run.set_time(0, 0x080000)
    time = 2000
    run.burst(time, 36, with_phase(stations[36], run.rng))

    # written during the first acquisition, seen from the second burst on
    middle = time + SERVICE_FAST // 2
    run.write(middle, "passes", 0x16)
    run.write(middle, "mse_shift", 4)
    run.write(middle, "step_codes", 0x4769)
    run.write(middle, "gap_limit0", 0x000200)
    run.write(middle, "gap_limit1", 0x000600)
    run.write(middle, "modulus", 66)
    time += SERVICE_FAST
    run.burst(time, 37, with_phase(stations[37], run.rng))

    # gap class 1 for ONU 36 with the new limits
    time += SERVICE_FAST
    run.burst(time, 36, with_phase(stations[36], run.rng))

    # invalidate during an acquisition of ONU 37 cancels its write-back
    time += SERVICE_FAST
    run.burst(time, 37, with_phase(stations[37], run.rng))
    run.invalidate(time + SERVICE_FAST // 2, 37)
    time += SERVICE_FAST
    run.burst(time, 37, with_phase(stations[37], run.rng))

    # time base set: every age long, so ONU 36 starts from its taps with the largest step
    run.set_time(time + SERVICE_FAST // 2, 0x0A0000)
    time += SERVICE_FAST
    run.burst(time, 36, with_phase(stations[36], run.rng))

    # gap class 1, whose new code is even where the reset code is odd
    time += SERVICE_FAST
    run.burst(time, 36, with_phase(stations[36], run.rng))
    run.end(time + SERVICE_FAST + 400)

    def class_one(system):
        result = system.results[-1]
        expect(result.onu == 36 and result.stored_used and result.start_step == 0x6,
               "the last burst of ONU 36 must start with the new class 1 code")
    run.checks.append(class_one)
    return run


def backpressure():
    run = Run("backpressure", seed=808)
    stations = onus(run.rng, range(40, 46))
    run.set_time(0, 0x900000)
    first = 2000
    run.burst(first, 40, with_phase(stations[40], run.rng))

    # one packet per clk_fast cycle while the first burst runs; the fifth descriptor
    # finds the queue full and holds the packets behind it in the rate buffer
    burst_time = first + 800
    times = [burst_time + k * SERVICE_FAST for k in range(5)]
    packets = [model.packet_descriptor(41 + k, run.estimate(times[k]) + int(run.rng.integers(-40, 40)))
               for k in range(4)]
    packets.append(model.packet_config(0x04, 4))
    packets.append(model.packet_descriptor(45, run.estimate(times[4])))
    packets.append(model.packet_config(0x03, 0x17))
    packets.append(model.packet_config(0x01, 60))
    packets.append(model.packet_config(0x00, 58))
    packets.append(model.packet_config(0x03, 0x26))
    for packet in packets:
        run.mac(first + 200, packet)
    for k, onu in enumerate(range(41, 46)):
        run.preamble(times[k], run.samples(with_phase(stations[onu], run.rng)))
    run.end(times[-1] + SERVICE_FAST + 400)
    return run


def polarization():
    run = Run("polarization", seed=909)
    run.set_time(0, 0xA00000)

    # a lower threshold than the reset value keeps the last burst in constrained CMA
    run.write(0, "mse_threshold", 81)
    start = channel.Channel(alpha=20, phi=40, dgd=15, pdl=2.0, cd=80, snr=20.0)
    turned = channel.Channel(alpha=45, phi=40, dgd=15, pdl=3.0, cd=80, snr=20.0)
    time = 2000
    run.burst(time, 50, with_phase(start, run.rng))

    # the time base set after the write-back makes the age long, so the turned burst
    # starts from the stored taps with the largest step
    time += SERVICE_FAST + 700
    run.set_time(time, 0xA10000)
    time += 900
    run.burst(time, 50, with_phase(turned, run.rng))

    # never leaves constrained CMA, so yx and yy leave as the mirrors of xy and xx
    stuck = channel.Channel(alpha=45, phi=30, dgd=20, pdl=3.0, cd=200, snr=16.0)
    time += SERVICE_FAST
    run.burst(time, 51, with_phase(stuck, run.rng))
    run.end(time + SERVICE_FAST + 400)

    def properties(system):
        first, turned_result, stuck_result = system.results
        expect(first.converged and first.acquisition.switched, "first burst of ONU 50 must converge")
        expect(mirror_distance(first.acquisition.taps) >= 8, "stored y taps too close to the mirror")
        expect(turned_result.stored_used and turned_result.start_step == model.Config().step_code(3),
               "turned burst must start from stored taps with the largest step")
        expect(not stuck_result.acquisition.switched and mirrored(stuck_result.acquisition.taps),
               "burst that never switches must send mirrored y filters")
    run.checks.append(properties)
    return run


def phase():
    run = Run("phase", seed=1010)
    run.set_time(0, 0xB00000)
    time = 2000
    for onu, degrees in ((52, 0.0), (53, 30.0)):
        link = channel.Channel(alpha=30, phi=60, dgd=20, snr=20.0, phase=degrees)
        run.burst(time, onu, link, samples=run.samples(link, seed=77))
        time += SERVICE_FAST
    run.end(time + 400)

    def same_switch(system):
        passes = [r.acquisition.constrained_passes for r in system.results]
        expect(all(r.acquisition.switched for r in system.results) and passes[0] == passes[1],
               "both phases must switch after the same pass")
    run.checks.append(same_switch)
    return run


def failure():
    run = Run("failure", seed=1111)
    link = channel.Channel(alpha=25, phi=-60, dgd=12, pdl=1.0, cd=50, snr=20.0)
    run.set_time(0, 0xC00000)
    time = 2000
    run.burst(time, 55, with_phase(link, run.rng))

    # a collision of two ONUs: the sum of two bursts does not converge
    time += SERVICE_FAST
    other = channel.Channel(alpha=70, phi=10, dgd=5, snr=20.0)
    first = np.array(run.samples(with_phase(link, run.rng)))
    second = np.array(run.samples(with_phase(other, run.rng)))
    collided = np.clip(first + second, -128, 127)
    run.burst(time, 55, link, samples=[tuple(int(v) for v in row) for row in collided])

    time += SERVICE_FAST
    run.burst(time, 55, with_phase(link, run.rng))
    run.end(time + SERVICE_FAST + 400)

    def recovery(system):
        good, bad, after = system.results
        expect(good.converged and not bad.converged, "collision must not converge")
        expect(after.stored_used and after.start_step == model.Config().step_code(3), "largest step after failure")
        word = model.StoreWord(good.acquisition.taps, good.burst_time, 0)
        again = model.acquire(run.preambles[2], word, after.start_step, model.Config(), run.taps)
        expect(again.taps == after.acquisition.taps, "third burst must start from the first burst's taps")
    run.checks.append(recovery)
    return run


def registers():
    run = Run("registers", seed=1212)
    stations = onus(run.rng, range(4))
    spacing = 1000                  # one pass takes under 400 clk_half cycles at the slow corner
    lead = 400
    run.set_time(0, 0x7F9F00)

    # one pass that always converges, a narrow window behind a long capture latency,
    # and the smoothing shift 0 that stands for 1
    run.write(100, "passes", 0x21)
    run.write(100, "mse_threshold", 0xFFFF)
    run.write(100, "mse_shift", 0)
    run.write(100, "window", 20)
    run.write(100, "capture_latency", 60)
    run.preambles.extend(run.samples(with_phase(stations[k], run.rng)) for k in range(4))

    # every ONU valid with age 0
    time = 2000
    first_times = {}
    for onu in range(64):
        _, first_times[onu] = run.burst(time, onu, None, lead=lead, index=onu % 4)
        time += spacing

    # A time base set makes every age long, and the count across 0x800000 that
    # follows must leave it long. The gap of about 0x6000 is class 1 otherwise.
    set_at = time + 500
    run.set_time(set_at, 0x7FFF00)
    time = set_at + 1500
    second_times = {}
    for onu in range(64):
        _, second_times[onu] = run.burst(time, onu, None, lead=lead, index=(onu + 1) % 4)
        time += spacing

    # Gap limits and step codes, then writes to unlisted addresses that would
    # move ONUs 45 to 56 to class 2 if they reached gap_limit1. The low half of
    # gap_limit2 is a threshold that no burst passes.
    writes_at = time + 500
    run.write(writes_at, "step_codes", 0x5A3C)
    run.write(writes_at, "gap_limit0", 0x001000)
    run.write(writes_at, "gap_limit1", 0x002800)
    run.write(writes_at, "gap_limit2", 0x020010)
    for address in (0x0B, 0x0F, 0x12, 0x1A, 0x22, 0x42, 0x82, 0x89, 0x8A, 0xFF):
        run.mac(writes_at, model.packet_config(address, 0x001800))

    # in reverse order, so the gaps fall from class 2 through class 1 to class 0
    time = writes_at + 1500
    third_times = {}
    for onu in reversed(range(64)):
        _, third_times[onu] = run.burst(time, onu, None, lead=lead, index=(onu + 2) % 4)
        time += spacing

    # Queue shifts: a bank that pairs with entry 2, with entry 1, then with
    # entry 0 of a full queue, each followed by bursts of the entries that moved.
    # The descriptors ahead lie far in the future and leave as missed.
    queue_results = []
    for ahead, count in ((2, 2), (1, 3), (0, 4)):
        far = run.estimate(time + 60000)
        for k in range(ahead):
            run.descriptor(time + 10 * k, 8 + k, far + 40 * k & model.TIME_MASK)
        for k in range(count):
            burst = time + (k + 1) * spacing
            onu = 10 + 4 * ahead + k
            run.descriptor(time + 10 * (ahead + k), onu, run.estimate(burst) + int(run.rng.integers(-4, 5))
                           & model.TIME_MASK)
            run.preamble(burst, None, index=k % 4)
            queue_results.append(onu)
        time += (count + 1) * spacing

    # Passes 0 and above 8 both mean 8. With the lower limits the first burst
    # is class 3 by its gap alone, the second class 0.
    long_spacing = SERVICE_FAST + 400
    time += 600
    run.write(time - 600, "gap_limit1", 0x000800)
    run.write(time - 600, "gap_limit2", 0x000C00)
    for field in (0x20, 0x2C):
        run.write(time - 600, "passes", field)
        run.burst(time, 5, None, lead=lead, index=1)
        time += long_spacing

    # Every age is 0 here. A time base set must make each one long, so with
    # gap_limit2 at its top every fourth burst is class 3, else class 2.
    run.write(time, "passes", 0x21)
    run.write(time, "gap_limit2", 0xFFFFFF)
    run.set_time(time, 0xFF0000)
    time += 1500
    for onu in range(64):
        run.burst(time, onu, None, lead=lead, index=onu % 4)
        time += spacing

    # The count across a multiple of 2^23 must age exactly the ONUs written
    # back since the last set. One parity of ONU number is young at the count,
    # so a tick written to an ONU whose number differs in one bit lands on a
    # long one, whose next burst would leave class 3.
    parity = {onu: bin(onu).count("1") % 2 for onu in range(64)}
    for crossing, young in ((0x1000000, 0), (0x800000, 1)):
        run.set_time(time, crossing - 0x2400 & model.TIME_MASK)
        time += 1500
        for onu in range(64):
            if parity[onu] == young:
                run.burst(time, onu, None, lead=lead, index=onu % 4)
                time += spacing
        time += 6000
        for onu in range(64):
            if parity[onu] != young:
                run.burst(time, onu, None, lead=lead, index=onu % 4)
                time += spacing

        # a young ONU takes its gap across the count, the first time across the wrap
        first_young = min(onu for onu in parity if parity[onu] == young)
        run.burst(time, first_young, None, lead=lead, index=0)
        time += spacing
    run.end(time)

    def visible(system):
        results = system.results
        expect(len(results) == 3 * 64 + 9 + 2 + 3 * 64 + 2, "every burst must give a result")
        expect(all(r.converged for r in results), "one pass must converge with the threshold at 0xFFFF")
        expect(any(r.acquisition.mse_x >= model.Config().mse_threshold or r.acquisition.mse_y >= model.Config().mse_threshold for r in results[:64]),
               "some first burst must stay above the reset threshold")
        codes = model.Config().step_codes
        for r in results[64:128]:
            gap = r.burst_time - first_times[r.onu] & model.TIME_MASK
            expect(r.stored_used and r.start_step == codes >> 12, "class 3 after the set and the age tick")
            expect(0x800 <= gap < 0x8000, "gap of the second burst must be class 1 by age alone")
        steps = {r.onu: r.start_step for r in results[128:192]}
        for onu in range(64):
            gap = third_times[onu] - second_times[onu] & model.TIME_MASK
            expected = 0xC if gap < 0x1000 else 0x3 if gap < 0x2800 else 0xA
            expect(steps[onu] == expected, f"ONU {onu}: step {steps[onu]} for a gap of {gap:#x}")
        expect(sum(steps[onu] == 0x3 and third_times[onu] - second_times[onu] >= 0x1800 for onu in steps) >= 4,
               "class 1 bursts above the data of the unlisted writes")
        expect(len(set(steps.values())) == 3, "classes 0, 1 and 2 from the new limits")
        expect([r.onu for r in results[192:201]] == queue_results, "bursts after the queue shifts")
        expect(results[200].header >> 88 & 0xFF == 3, "three descriptors missed ahead of the pairings")
        expect(all(r.acquisition.passes == 8 for r in results[201:203]), "passes 0 and 12 must run eight passes")
        expect([r.start_step for r in results[201:203]] == [0x5, 0xC], "class 3 by the gap, then class 0")
        young = [results[267 + 64], results[-1]]
        rest = [r for r in results[203:] if r not in young]
        expect(all(r.stored_used and r.start_step == 0x5 for r in rest), "class 3 after every set")
        expect([(r.onu, r.start_step) for r in young] == [(0, 0xA), (1, 0xA)], "class 2 by the gap of a young ONU")
        expect(young[0].burst_time < 0x10000, "the first young ONU takes its gap across the wrap")
    run.checks.append(visible)
    return run


def executed(system, packet):
    return next(x for x, kind, *rest in system.trace if kind == "packet" and rest[0] == hex(packet))


def tap_load_at(system, onu, start):
    return next(x for x, kind, *rest in system.trace
                if kind == "tap load" and rest[0] == onu and rest[1] == start)


def result_of(system, onu, start):
    return next(r for r in system.results if r.onu == onu and r.burst_time == start)


def invalidate_all():
    run = Run("invalidate_all", seed=1313)
    stations = onus(run.rng, range(4))
    spacing = 1000                  # one pass takes under 400 clk_half cycles at the slow corner
    meet_spacing = 1100
    lead = 400
    sweep = range(-3, 4)            # clk_quarter cycles from the engine event
    class_three = model.Config().step_code(3)
    serial = iter(range(1, 100))

    def filler():
        # a different pattern in the ignored bits of every type 5, so each one
        # can be found in the trace
        return next(serial) * 0x9E3779B97F4A7C15 & ((1 << 60) - 1)

    def one_pass(time):
        run.write(time, "passes", 0x21)
        run.write(time, "mse_threshold", 0xFFFF)

    def burst(time, onu, offset=None):
        return onu, run.burst(time, onu, None, lead=lead, offset=offset, index=onu % 4)[1]

    def place(target, packet):
        """Offer `packet` so that the nominal model executes it in cycle `target`."""
        run.mac(target - 8, packet)
        event = run.events[-1]
        for _ in range(4):
            cycle = executed(run.nominal(), packet)
            if cycle == target:
                return
            event.time += target - cycle
        raise model.Ambiguous(f"{run.name}: packet {packet:#x} misses cycle {target}")

    # one pass that always converges, so every burst writes back
    run.set_time(0, 0x0C0000)
    one_pass(100)
    run.preambles.extend(run.samples(with_phase(stations[k], run.rng)) for k in range(4))

    # The model loads the taps in the pairing cycle, and the interface fixes
    # the tap load against a packet's arrival no closer than one clk_quarter
    # cycle. Packet execution one cycle earlier and later therefore joins the
    # corners, so that the packets beside the tap load may fall on either side.
    run.timings = [dataclasses.replace(model.NOMINAL, name=f"packet{shift:+d}", mac_latency=8 + shift)
                   for shift in (-4, 4)]

    # every ONU valid, then one type 5 with the ignored bits clear
    time = 2000
    written = [burst(time + k * spacing, onu) for k, onu in enumerate(range(64))]
    time += 64 * spacing
    everyone = run.invalidate_all(time)
    time += 600
    cleared = [burst(time + k * spacing, onu) for k, onu in enumerate(reversed(range(64)))]
    time += 64 * spacing + 400

    # Seven packets on consecutive clk_fast cycles. The fifth and sixth
    # descriptors find the queue full, so the type 5 behind them executes only
    # after the second bank pairs, while the first burst runs from stored taps.
    waiting = [time, time + 160] + [time + 160 + k * meet_spacing for k in range(1, 5)]
    queued = []
    for k, onu in enumerate(range(40, 46)):
        start = run.estimate(waiting[k]) & model.TIME_MASK
        run.descriptor(time - lead, onu, start)
        queued.append((onu, start))
    held = run.invalidate_all(time - lead, filler())
    for k, onu in enumerate(range(40, 46)):
        run.preamble(waiting[k], None, index=onu % 4)
    time = waiting[-1] + meet_spacing

    # type 4 and type 5 back to back, both orders, during a burst of ONU 20
    pairs = []
    for first_kind in (4, 5):
        prepared = [burst(time, 20), burst(time + meet_spacing, 21)]
        time += 2 * meet_spacing
        victim = burst(time, 20)
        middle = tap_load_at(run.nominal(), *victim) + 160
        packets = [model.packet_invalidate(20), model.packet_invalidate_all() | filler()]
        if first_kind == 5:
            packets = [packets[1], model.packet_invalidate(21)]
        place(middle, packets[0])
        run.mac(run.events[-1].time + 1, packets[1])
        time += meet_spacing
        after = [burst(time, 21), burst(time + meet_spacing, 20)]
        time += 2 * meet_spacing
        pairs.append((prepared, victim, packets, after))

    # type 5 and time base set back to back: first the set at a quiet time,
    # then the type 5 during a burst of ONU 30, which keeps its burst time
    settings = []
    for first_kind, value in ((3, 0x2A0000), (5, 0x450000)):
        prepared = [burst(time, 30), burst(time + meet_spacing, 31)]
        time += 2 * meet_spacing
        victim = None
        if first_kind == 3:
            target = result_of(run.nominal(), *prepared[1]).time + 400
        else:
            victim = burst(time, 30)
            target = tap_load_at(run.nominal(), *victim) + 160
            time += meet_spacing
        packets = [model.packet_time(value), model.packet_invalidate_all() | filler()]
        if first_kind == 5:
            packets.reverse()
        place(target, packets[0])
        run.mac(run.events[-1].time + 1, packets[1])
        run.time_references.append((target + 4 * packets.index(model.packet_time(value)), value))
        time = max(time, target + 400 + lead)
        after = [burst(time, 31), burst(time + meet_spacing, 30)]
        time += 2 * meet_spacing
        settings.append((prepared, victim, packets, after))

    # Type 5 in the clk_quarter cycles around the write-back of ONU 50, one
    # clk_quarter cycle later each time. Which side of the write-back a
    # packet falls on depends on the engine timing, so the results of ONU 50
    # are optional where the corners differ. Every one of them is first-seen.
    run.optional_onus.add(50)
    write_backs = []
    for offset in sweep:
        victim = burst(time, 50)
        target = result_of(run.nominal(), *victim).time + 4 * offset
        packet = model.packet_invalidate_all() | filler()
        place(target, packet)
        write_backs.append((offset, victim, packet, target))
        time += meet_spacing
    write_backs_after = burst(time, 50)
    time += meet_spacing

    # Type 5 around the tap load of a valid ONU, one ONU for each offset. A
    # packet in the cycle of the tap load counts as earlier: the burst starts
    # from the initial taps and its write-back stands.
    tap_loads = []
    for offset, onu in zip(sweep, range(52, 59)):
        run.optional_onus.add(onu)
        prepared = burst(time, onu)
        victim = burst(time + meet_spacing, onu)
        target = tap_load_at(run.nominal(), *victim) + 4 * offset
        packet = model.packet_invalidate_all() | filler()
        place(target, packet)
        after = burst(time + 2 * meet_spacing, onu)
        tap_loads.append((5, offset, prepared, victim, packet, target, after))
        time += 3 * meet_spacing

    # the same sweep with a type 4 naming the loading ONU
    for offset, onu in zip(sweep, range(32, 39)):
        run.optional_onus.add(onu)
        prepared = burst(time, onu)
        victim = burst(time + meet_spacing, onu)
        target = tap_load_at(run.nominal(), *victim) + 4 * offset
        packet = model.packet_invalidate(onu)
        place(target, packet)
        after = burst(time + 2 * meet_spacing, onu)
        tap_loads.append((4, offset, prepared, victim, packet, target, after))
        time += 3 * meet_spacing

    # A type 5 offered while rst_n is low waits for mac_ready. Another follows
    # the next rst_n pulse in the first cycle of mac_ready. Either one finds
    # every valid bit clear, and the next write-back of ONU 60 stands.
    resets = []
    for kind in (model.KIND_MAC, model.KIND_MAC_AFTER_RESET):
        before = burst(time, 60)
        time += spacing
        run.reset(time)
        packet = model.packet_invalidate_all() | filler()
        if kind == model.KIND_MAC:
            run.mac(time + RESET_CYCLES // 2, packet)
        else:
            run.mac_after_reset(packet)
        run.time_references.append((run.reset_end + model.NOMINAL.reset_sync, 0))
        time = run.reset_end + 100
        one_pass(time)
        run.set_time(time, 0x100000 * (len(resets) + 6))
        time += 600
        after = [burst(time, 60, offset=0), burst(time + spacing, 60, offset=0)]
        resets.append((run.reset_end - RESET_CYCLES, run.reset_end, before, packet, after))
        time += 2 * spacing

    # A type 5 cancels the write-back of ONU 24, and cap_rst_n then abandons
    # that burst. The pulse starts 120 clk_fast cycles after the type 5, well
    # before the replay ends at the fast corner. The cancel must end with the
    # abandoned burst, so ONU 25 writes back and then uses its stored taps,
    # while ONU 24 stays invalid.
    abandon_prepared = burst(time, 24)
    abandon_victim = burst(time + meet_spacing, 24)
    loaded = tap_load_at(run.nominal(), *abandon_victim)
    abandon_packet = model.packet_invalidate_all() | filler()
    place(loaded + 120, abandon_packet)
    abandon_cut = loaded + 240
    resumed, _ = run.cap_reset(abandon_cut)
    time = max(time + 2 * meet_spacing, resumed)
    abandon_after = [burst(time, 25), burst(time + meet_spacing, 25), burst(time + 2 * meet_spacing, 24)]
    time += 3 * meet_spacing
    run.end(time + 400)
    run.contrasts.append(("type 5 discarded", {"discard_invalidate_all": True}))

    def fresh(result):
        return not result.stored_used and result.start_step == class_three and result.converged

    def coverage(system):
        cycle = executed(system, everyone)
        earlier = [r for r in system.results if r.time < cycle]
        expect(len(earlier) == 64 and all(r.converged for r in earlier), "every ONU valid before the type 5")
        expect([(r.onu, r.burst_time) for r in earlier] == written, "first bursts in order")
        expect(tap_load_at(system, *cleared[0]) > cycle, "type 5 before the next tap load")
        results = [result_of(system, *key) for key in cleared]
        expect(all(fresh(r) for r in results), "every ONU starts from the initial taps after the type 5")
        expect(sorted(r.onu for r in results) == list(range(64)), "all 64 ONUs after the type 5")

    def held_behind_queue(system):
        cycle = executed(system, held)
        loaded = tap_load_at(system, *queued[0])
        first = result_of(system, *queued[0])
        expect(executed(system, model.packet_descriptor(*queued[5])) == cycle - 4,
               "type 5 directly behind the last descriptor")
        expect(loaded > waiting[0] - lead, "type 5 offered before the tap load")
        expect(loaded < cycle < first.time, "type 5 between the tap load and the write-back")
        expect(first.stored_used and not first.converged, "first burst from stored taps, write-back cancelled")
        expect(all(fresh(result_of(system, *key)) for key in queued[1:]), "later bursts first-seen")

    def back_to_back(system):
        for prepared, victim, packets, after in pairs:
            cycles = [executed(system, packet) for packet in packets]
            result = result_of(system, *victim)
            expect(cycles[1] == cycles[0] + 4, "back-to-back packets in consecutive clk_quarter cycles")
            expect(tap_load_at(system, *victim) < cycles[0] and cycles[1] < result.time,
                   "both packets during the burst")
            expect(all(result_of(system, *key).converged for key in prepared), "ONUs 20 and 21 valid")
            expect(result.stored_used and not result.converged, "burst of ONU 20 cancelled")
            expect(all(fresh(result_of(system, *key)) for key in after), "ONUs 20 and 21 first-seen after")

    def with_set(system):
        for prepared, victim, packets, after in settings:
            cycles = [executed(system, packet) for packet in packets]
            expect(cycles[1] == cycles[0] + 4, "set and type 5 in consecutive clk_quarter cycles")
            expect(all(result_of(system, *key).converged for key in prepared), "ONUs 30 and 31 valid")
            if victim is None:
                expect(tap_load_at(system, *after[0]) > cycles[1] > result_of(system, *prepared[1]).time,
                       "set and type 5 with the engine idle")
            else:
                result = result_of(system, *victim)
                expect(tap_load_at(system, *victim) < cycles[0] and cycles[1] < result.time,
                       "type 5 and set during the burst")
                expect(result.stored_used and not result.converged, "burst of ONU 30 cancelled")
            expect(all(fresh(result_of(system, *key)) for key in after), "ONUs 30 and 31 first-seen after")

    def write_back_sweep(system):
        for offset, victim, packet, target in write_backs:
            result = result_of(system, *victim)
            expect(executed(system, packet) == result.time + 4 * offset, f"write-back offset {offset}")
            expect(not result.stored_used and result.converged == (offset > 0),
                   f"write-back offset {offset}: converged only after the write-back")
        expect(fresh(result_of(system, *write_backs_after)), "ONU 50 first-seen after the sweep")
        for offset, victim, packet, target in write_backs[1:]:
            expect(not result_of(system, *victim).stored_used, "ONU 50 left invalid")

    def tap_load_sweep(system):
        for kind, offset, prepared, victim, packet, target, after in tap_loads:
            label = f"type {kind} at tap load offset {offset}"
            result = result_of(system, *victim)
            expect(result_of(system, *prepared).converged, f"{label}: ONU valid")
            expect(executed(system, packet) == tap_load_at(system, *victim) + 4 * offset, label)
            if offset <= 0:
                expect(fresh(result), f"{label}: initial taps, write-back stands")
                expect(result_of(system, *after).stored_used, f"{label}: ONU valid after")
            else:
                expect(result.stored_used and not result.converged, f"{label}: cancelled")
                expect(fresh(result_of(system, *after)), f"{label}: first-seen after")
        expect(sorted(entry[:2] for entry in tap_loads) == [(kind, offset) for kind in (4, 5) for offset in sweep],
               "both tap load sweeps complete")

    def around_reset(system):
        for start, end, before, packet, after in resets:
            cycle = executed(system, packet)
            since = [x for x, kind, *rest in system.trace if kind == "packet" and start <= x <= cycle]
            expect(result_of(system, *before).converged, "ONU 60 valid before the reset")
            expect(since == [cycle] and cycle > end, "type 5 first packet after the reset")
            first, second = (result_of(system, *key) for key in after)
            expect(fresh(first) and second.stored_used and second.converged, "ONU 60 after the reset")

    def cancel_then_abandon(system):
        cycle = executed(system, abandon_packet)
        loaded = tap_load_at(system, *abandon_victim)
        dropped = [x for x, kind, *rest in system.trace if kind == "abandon" and rest == [24]]
        expect(result_of(system, *abandon_prepared).converged, "ONU 24 valid before the type 5")
        expect(len(dropped) == 1 and loaded < cycle < abandon_cut <= dropped[0],
               "type 5 after the tap load, cap_rst_n after the type 5")
        expect(dropped[0] < tap_load_at(system, *abandon_after[0]), "abandon before the next tap load")
        expect(not [r for r in system.results if (r.onu, r.burst_time) == abandon_victim],
               "no result for the abandoned burst")
        first, second, last = (result_of(system, *key) for key in abandon_after)
        expect(fresh(first), "ONU 25 writes back after the abandon")
        expect(second.stored_used and second.converged, "ONU 25 uses its stored taps")
        expect(fresh(last), "ONU 24 still invalid after the abandon")

    run.checks.extend([coverage, held_behind_queue, back_to_back, with_set, write_back_sweep, tap_load_sweep,
                       around_reset, cancel_then_abandon])
    return run


def lost_count():
    """Lost-preamble counts in the headers at 1, 2, 4 and so on to 128, then 255 and 0 after the wrap."""
    run = Run("lost_count", seed=1414)
    stations = onus(run.rng, (33, 34))
    run.set_time(0, 0xC00000)
    # The short preambles reuse one stored preamble. Each has four beats and
    # is abandoned by the next cap_start, so each counts as lost. Between the
    # bursts the bank is free, so none is dropped for full banks.
    cut = len(run.preambles)
    run.preambles.append(run.samples(with_phase(stations[33], run.rng)))
    time = 2000
    run.burst(time, 33, with_phase(stations[33], run.rng))
    totals = [0]
    for count in (1, 1, 2, 4, 8, 16, 32, 64, 127, 1):
        # after the last header has been sent
        time += SERVICE_FAST + 1000
        for k in range(count):
            run.preamble(time, None, beats=4, index=cut)
            time += 12
        time += 200
        run.burst(time, 34 if len(totals) % 2 else 33, with_phase(stations[34 if len(totals) % 2 else 33], run.rng))
        totals.append(totals[-1] + count & 0xFF)
    run.end(time + SERVICE_FAST + 1000)

    def visible(system):
        counts = [r.header >> 80 & 0xFF for r in system.results]
        expect(counts == totals, f"lost counts {counts}, expected {totals}")
        gray = [n ^ n >> 1 for n in counts]
        expect(all(any(g >> bit & 1 for g in gray) for bit in range(8)), "every bit of the Gray count set in a header")
    run.checks.append(visible)
    return run



# Draws of saturating_burst() that together store a tap part of -2.0 (-512,
# the most negative 10-bit value) in every lane of the xx imaginary part and of
# the xy real part: draws 1000 to 1039, 2000 to 2039 and so on to 6039 were
# tried, and these four cover all fourteen.
SATURATING_DRAWS = (4033, 3027, 2005, 1020)
MOST_NEGATIVE = -512
DEFAULTS = model.Config()


def saturating_burst(draw):
    """A weak burst and the register settings under which its taps saturate.

    The samples are scaled to 6 to 16 instead of 64, so the CMA drives the
    taps towards a modulus that they cannot reach, and the largest MSE
    threshold lets the burst converge and write its saturated taps back."""
    rng = np.random.default_rng(draw)
    settings = {"modulus": int(rng.choice([0xFFF, 0x800, 0x400])), "amplitude": int(rng.choice([127, 255])),
                "mse_threshold": 0xFFFF, "mse_shift": 1,
                "step_codes": int(rng.choice([0x0000, 0x1111, 0x2222]))}
    link = channel.Channel(alpha=float(rng.uniform(0, 90)), phi=float(rng.uniform(-180, 180)),
                           dgd=float(rng.uniform(0, 20)), cd=float(rng.uniform(0, 100)),
                           phase=float(rng.uniform(-180, 180)), snr=20.0, scale=float(rng.choice([6, 8, 12, 16])))
    samples, _ = channel.burst(link, rng)
    return settings, link, samples


class WrappedMirror(model.Equalizer):
    """A tap load whose mirror of one lane negates -2.0 without saturation."""
    lane = 0
    part = "xx"

    def load(self, word):
        super().load(word)
        other = self.taps - 1 - self.lane
        if self.part == "xx" and self.acc_q[0][self.lane] == MOST_NEGATIVE << 10:
            self.acc_q[3][other] = MOST_NEGATIVE << 10
        if self.part == "xy" and self.acc_i[1][self.lane] == MOST_NEGATIVE << 10:
            self.acc_i[2][other] = MOST_NEGATIVE << 10


def saturation():
    """Stored taps at -2.0, whose mirrors the next tap load saturates, in every lane."""
    run = Run("saturation", seed=1515)
    run.set_time(0, 0x300000)
    pairs = []
    time = 2000
    for onu, draw in zip((12, 25, 50, 63), SATURATING_DRAWS):
        settings, link, samples = saturating_burst(draw)
        # written during the previous acquisition, after its tap load
        for name, value in settings.items():
            run.write(max(time - SERVICE_FAST // 2, 100), name, value)
        run.burst(time, onu, link, samples=samples)
        # The next burst, at the reset settings and the usual scale, starts
        # from the saturated taps.
        time += SERVICE_FAST
        for name in settings:
            run.write(time - SERVICE_FAST // 2, name, getattr(DEFAULTS, name if name != "mse_shift" else "mse_shift_field"))
        second, _ = run.burst(time, onu, with_phase(dataclasses.replace(link, scale=64.0), run.rng))
        time += SERVICE_FAST
        pairs.append((onu, settings, second))
    run.end(time + 400)

    def mirrored_load(system):
        results = system.results
        expect(len(results) == 2 * len(pairs), f"{len(results)} results, expected {2 * len(pairs)}")
        covered = set()
        for index, (onu, settings, second) in enumerate(pairs):
            first, again = results[2 * index], results[2 * index + 1]
            expect(first.onu == onu and again.onu == onu, "results in burst order")
            expect(first.converged and not first.stored_used, f"ONU {onu}: first burst from the initial taps, converged")
            expect(again.stored_used, f"ONU {onu}: second burst from the stored taps")
            taps = first.acquisition.taps
            lanes = [("xx", k) for k in range(run.taps) if taps[0][k][1] == MOST_NEGATIVE]
            lanes += [("xy", k) for k in range(run.taps) if taps[1][k][0] == MOST_NEGATIVE]
            covered.update(lanes)
            config = model.Config()
            word = model.StoreWord(taps, first.burst_time, 0)
            plain = model.acquire(run.preambles[second], word, again.start_step, config, run.taps)
            expect(plain.taps == again.acquisition.taps, f"ONU {onu}: second burst starts from the first burst's taps")
            # each saturated mirror must show in the second burst's result
            for part, lane in lanes:
                WrappedMirror.part, WrappedMirror.lane = part, lane
                saved, model.Equalizer = model.Equalizer, WrappedMirror
                try:
                    wrapped = model.acquire(run.preambles[second], word, again.start_step, config, run.taps)
                finally:
                    model.Equalizer = saved
                expect((wrapped.taps, wrapped.mse_x, wrapped.mse_y, wrapped.switched)
                       != (plain.taps, plain.mse_x, plain.mse_y, plain.switched),
                       f"ONU {onu}: an unsaturated mirror of {part} lane {lane} gives the same result")
        every = {(part, k) for part in ("xx", "xy") for k in range(run.taps)}
        expect(covered == every, f"lanes without a stored -2.0: {sorted(every - covered)}")
    run.checks.append(mirrored_load)
    return run


def every_timing(run, **options):
    """Model runs of `run` at the nominal timing and every corner."""
    systems = []
    for timing in [model.NOMINAL] + model.CORNERS:
        system = model.System(run.ordered(), run.preambles, timing, run.taps, run.cache, **options)
        system.run()
        systems.append(system)
    return systems


def time_base_back():
    """A time base set 200000 counts back while four descriptors of the old base are queued."""
    run = Run("time_base_back", seed=1616)
    stations = onus(run.rng, range(10, 16))
    spacing = 7119                  # 6.7 us
    lead = 2019                     # 1.9 us
    run.set_time(0, 0x300000)
    run.write(0, "window", 100)

    # four descriptors 2000 to 3500 counts ahead fill the queue
    sent = 200
    now = int(run.count_at(sent))
    stale = [(onu, now + 2000 + 500 * onu & model.TIME_MASK) for onu in range(4)]
    for onu, start in stale:
        run.descriptor(sent, onu, start)

    # base moved back behind them, then a PON-wide invalidate
    moved = 400
    run.set_time(moved, int(run.count_at(moved + model.NOMINAL.mac_latency)) - 200000 & model.TIME_MASK)
    run.invalidate_all(moved)

    first = moved + 50 + lead
    bursts = []
    for k, onu in enumerate(range(10, 16)):
        time = first + k * spacing
        bursts.append((onu, run.burst(time, onu, with_phase(stations[onu], run.rng), lead=lead, offset=0)[1]))
    run.end(time + SERVICE_FAST + 200)
    run.contrasts.append(("queue kept at a set", {"keep_queue_at_set": True}))

    def emptied(system):
        flushed = [rest[0] for x, kind, *rest in system.trace if kind == "emptied"]
        expect(flushed == [stale], f"queue emptied by the set: {flushed}")
        expect([(r.onu, r.burst_time) for r in system.results] == bursts, "every burst after the set pairs")
        counts = [(r.header >> 88 & 0xFF, r.header >> 96 & 0xFF) for r in system.results]
        expect(counts == [(4, 0)] * len(bursts), f"missed and unmatched counts {counts}")
        for onu, start in bursts:
            packet = model.packet_descriptor(onu, start)
            offered = next(e.time for e in run.events if e.kind == model.KIND_MAC and e.data == packet)
            expect(executed(system, packet) - offered < 32, f"descriptor of ONU {onu} taken at once")

    def release_15(system):
        for old in every_timing(run, keep_queue_at_set=True):
            unmatched = [x for x, kind, *rest in old.trace if kind == "unmatched"]
            expect(not old.results and len(unmatched) == len(bursts),
                   "release 1.5: the old descriptors hold the queue and every bank is unmatched")

    run.checks.extend([emptied, release_15])
    return run


def age_after_set():
    """Age left long by a write-back whose bank was paired before a time base set."""
    run = Run("age_after_set", seed=1717)
    stations = onus(run.rng, (3, 5, 6))
    run.set_time(0, 0x400000)
    run.write(0, "window", 400)
    run.write(0, "gap_limit0", 3000)

    def burst(time, onu):
        return onu, run.burst(time, onu, with_phase(stations[onu], run.rng))[1]

    def set_ahead(time):
        value = int(run.count_at(time + model.NOMINAL.mac_latency)) + 100000 & model.TIME_MASK
        run.set_time(time, value)
        return model.packet_time(value)

    # set three passes into the second burst of ONU 3
    time = 2000
    written = burst(time, 3)
    time += SERVICE_FAST
    during = burst(time, 3)
    last_beat = next_edge_time(model.first_cap_edge_at_or_after(time) + 63)
    set_in_burst = set_ahead(last_beat + 1594)
    time += 4250
    after_burst = burst(time, 3)

    # Set between the pairing and the tap load of ONU 5. Its bank pairs while
    # ONU 6 is in acquisition and waits for the engine.
    time += 2 * SERVICE_FAST
    prepared = burst(time, 5)
    time += SERVICE_FAST
    burst(time, 6)
    waiting = burst(time + 1500, 5)
    system = run.nominal()
    paired = next(x for x, kind, *rest in system.trace if kind == "paired" and rest[1] == waiting)
    loaded = tap_load_at(system, *waiting)
    set_in_wait = set_ahead((paired + loaded) // 2 - model.NOMINAL.mac_latency)
    time += 1500 + 2 * SERVICE_FAST
    after_wait = burst(time, 5)
    run.end(time + SERVICE_FAST + 1000)
    run.contrasts.append(("age 0 after a set", {"keep_queue_at_set": True}))

    def ordering(system):
        for each in every_timing(run):
            in_burst = executed(each, set_in_burst)
            in_wait = executed(each, set_in_wait)
            paired_at = next(x for x, kind, *rest in each.trace if kind == "paired" and rest[1] == waiting)
            expect(tap_load_at(each, *during) < in_burst < result_of(each, *during).time,
                   "first set during the second burst of ONU 3")
            expect(paired_at < in_wait < tap_load_at(each, *waiting),
                   "second set between the pairing and the tap load of ONU 5")

    def long_age(system):
        for key in (written, during, prepared, waiting):
            expect(result_of(system, *key).converged, f"burst of ONU {key[0]} at {key[1]:#x} writes back")
        expect(result_of(system, *during).start_step == DEFAULTS.step_code(0), "second burst of ONU 3 in class 0")
        expect(result_of(system, *waiting).start_step == DEFAULTS.step_code(3), "ONU 5 loads after the set")
        for key in (after_burst, after_wait):
            result = result_of(system, *key)
            expect(result.stored_used and result.start_step == DEFAULTS.step_code(3),
                   f"ONU {key[0]} starts from its stored taps in class 3")

    def release_15(system):
        for old in every_timing(run, keep_queue_at_set=True):
            for key in (after_burst, after_wait):
                result = result_of(old, *key)
                expect(result.stored_used and result.start_step == DEFAULTS.step_code(2),
                       f"release 1.5: ONU {key[0]} takes class 2 from a gap across the set")

    run.checks.extend([ordering, long_age, release_15])
    return run


RUNS = {
    "workload": workload,
    "reset_fast": reset_fast,
    "reset_cap": reset_cap,
    "back_to_back": back_to_back,
    "pairing": pairing,
    "first_onu": first_onu,
    "config": config,
    "backpressure": backpressure,
    "polarization": polarization,
    "phase": phase,
    "failure": failure,
    "registers": registers,
    "invalidate_all": invalidate_all,
    "lost_count": lost_count,
    "saturation": saturation,
    "time_base_back": time_base_back,
    "age_after_set": age_after_set,
}


def readme(folder, name):
    (folder / "README").write_text(
        f"Generated by `{COMMAND} {name}` from the reference model. Do not edit.\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--taps", type=int, default=model.TAPS)
    parser.add_argument("--out", type=pathlib.Path, default=CASES)
    args = parser.parse_args()
    for name in args.runs:
        run = RUNS[name]()
        run.taps = args.taps
        folder = args.out / name
        system = run.write_files(folder)
        readme(folder, name)
        optional = sum(flag for _, flag in run.expected)
        print(f"{name}: {len(run.events)} events, {len(run.preambles)} preambles,"
              f" {len(run.expected)} results ({optional} optional), end {run.events[-1].time}")
        print(summary(system))
    return 0


if __name__ == "__main__":
    sys.exit(main())
