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
PREAMBLE_FAST = 64 * model.CAP_RATIO_NUM / model.CAP_RATIO_DEN
RESET_CYCLES = 64
CAP_RESET_CYCLES = 32
SUSTAINED_SPACING = 2300        # clk_half cycles between preamble ends
CLOSE_SPACING = 1890


@dataclasses.dataclass
class Onu:
    number: int
    link: channel.Channel


class Run:
    def __init__(self, name, seed, taps=model.TAPS):
        self.name = name
        self.taps = taps
        self.rng = np.random.default_rng(seed)
        self.events = []
        self.preambles = []
        self.time_reference = None
        self.config = model.Config()

    # stimulus

    def add(self, time, kind, argument=0, data=0):
        time = int(time)
        if self.events and time < self.events[-1].time:
            raise ValueError(f"{self.name}: event at {time} before {self.events[-1].time}")
        self.events.append(model.Event(time, kind, argument, data))

    def mac(self, time, packet):
        self.add(time, model.KIND_MAC, 0, packet)

    def set_time(self, time, value):
        self.mac(time, model.packet_time(value))
        self.time_reference = (time, value)

    def write(self, time, name, value):
        self.mac(time, model.packet_config(model.REGISTER_ADDRESS[name], value))
        if name == "passes":
            self.config.write(0x03, value)
        else:
            setattr(self.config, name, value)

    def descriptor(self, time, onu, start):
        self.mac(time, model.packet_descriptor(onu, start))

    def invalidate(self, time, onu):
        self.mac(time, model.packet_invalidate(onu))

    def preamble(self, time, samples, beats=64, idle=0, kind=model.KIND_PREAMBLE):
        index = len(self.preambles)
        self.preambles.append(samples)
        self.add(time, kind, index | (beats << 8) | (idle << 16))
        return index

    def burst(self, time, link, symbols=None):
        samples, _ = channel.burst(link, self.rng, symbols)
        return self.preamble(time, samples)

    def reset(self, time, cycles=RESET_CYCLES):
        self.add(time, model.KIND_RESET, cycles)

    def cap_reset(self, time, cycles=CAP_RESET_CYCLES):
        self.add(time, model.KIND_CAP_RESET, cycles)

    def end(self, time):
        self.add(time, model.KIND_END)

    # nominal time base

    def count_at(self, time):
        reference, value = self.time_reference
        return value + (time - reference - model.NOMINAL.mac_latency) / 4

    def estimate(self, time):
        """Nominal estimated start time of a preamble whose event is at `time`."""
        edge = model.first_cap_edge_at_or_after(time)
        seen = model.cap_edge_time(edge + 63) + HALF * model.NOMINAL.publish
        return int(round(self.count_at(seen))) - self.config.capture_latency & model.TIME_MASK

    # expectations

    def simulate(self):
        cache = {}
        outcomes = []
        for timing in [model.NOMINAL] + model.CORNERS:
            system = model.System(self.events, self.preambles, timing, self.taps, cache)
            results = system.run()
            outcomes.append((timing.name, [r.words() for r in results], system))
        reference = outcomes[0][1]
        for name, words, _ in outcomes[1:]:
            if words != reference:
                raise model.Ambiguous(f"{self.name}: corner {name} gives another outcome")
        return outcomes[0][2]

    def write_files(self, folder):
        system = self.simulate()
        folder.mkdir(parents=True, exist_ok=True)
        lines = [f"{len(self.events):08x}", f"{len(self.preambles):08x}", f"{len(system.results):08x}"]
        (folder / "counts.hex").write_text("\n".join(lines) + "\n")
        (folder / "events.hex").write_text("".join(f"{e.word():080x}\n" for e in self.events))
        beats = []
        for samples in self.preambles:
            beats.extend(channel.beat_words(samples))
        (folder / "preambles.hex").write_text("".join(f"{b:064x}\n" for b in beats))
        words = []
        for result in system.results:
            words.extend(result.words())
        (folder / "expected.hex").write_text("".join(f"{w:045x}\n" for w in words))
        return system


def summary(system):
    lines = []
    for result in system.results:
        a = result.acquisition
        lines.append(f"  onu {result.onu:2d} time {result.burst_time:06x} step {result.start_step:2d}"
                     f" stored {int(result.stored_used)} conv {int(result.converged)}"
                     f" switched {int(a.switched)} cma {a.constrained_passes}"
                     f" mse {a.mse_x:5d} {a.mse_y:5d} at {result.time / HALF:8.0f}")
    return "\n".join(lines)


# RUNS

def onus(rng, numbers):
    table = {}
    for number in numbers:
        link = channel.Channel(alpha=float(rng.uniform(0, 90)), phi=float(rng.uniform(-180, 180)),
                               dgd=float(rng.uniform(5, 20)), pdl=float(rng.uniform(0, 2)),
                               cd=float(rng.uniform(-100, 100)), snr=20.0)
        table[number] = Onu(number, link)
    return table


def with_phase(link, rng):
    return dataclasses.replace(link, phase=float(rng.uniform(-180, 180)))


def workload():
    run = Run("workload", seed=101)
    stations = onus(run.rng, (3, 17, 42, 60))
    run.set_time(0, 0x100000)
    order = [3, 17, 42, 3, 60, 17, 42, 3]
    time = 2000
    for onu in order:
        start = run.estimate(time)
        run.descriptor(time - 600, onu, start + int(run.rng.integers(-30, 30)))
        run.burst(time, with_phase(stations[onu].link, run.rng))
        time += SUSTAINED_SPACING * HALF

    # close pair with the engine idle before it
    time += 600 * HALF
    for onu, spacing in ((17, CLOSE_SPACING), (60, 0)):
        start = run.estimate(time)
        run.descriptor(time - 600, onu, start + int(run.rng.integers(-30, 30)))
        run.burst(time, with_phase(stations[onu].link, run.rng))
        time += spacing * HALF
    run.end(time + 2 * SUSTAINED_SPACING * HALF + 2000)
    return run


RUNS = {
    "workload": workload,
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
        print(f"{name}: {len(run.events)} events, {len(run.preambles)} preambles,"
              f" {len(system.results)} results, end {run.events[-1].time}")
        print(summary(system))
    return 0


if __name__ == "__main__":
    sys.exit(main())
