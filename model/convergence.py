import argparse
import dataclasses
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import beq_model as model
import channel

# Residual CD and DGD of the constrained CMA paper (section 4), DGD scaled to
# half a symbol at 25 GBd. The SNR is per sample at two samples per symbol.
PAPER_LINK = channel.Channel(dgd=20.0, cd=200.0, snr=16.0)


def correlations(outputs, symbols, taps):
    """Largest correlation of each output (rows) with each sent polarization (columns)."""
    z = np.array(outputs, dtype=float)
    first = (taps - 1) // 2
    table = np.zeros((2, 2))
    for row, out in enumerate((z[:, 0] + 1j * z[:, 1], z[:, 2] + 1j * z[:, 3])):
        for source in range(2):
            for lag in range(-4, 5):
                index = np.arange(first, first + len(out)) - 1 + lag
                keep = (index >= 0) & (index < symbols.shape[1])
                sent = symbols[source, index[keep]]
                value = abs(np.vdot(sent, out[keep])) / np.sqrt(
                    np.vdot(sent, sent).real * np.vdot(out[keep], out[keep]).real + 1e-9)
                table[row, source] = max(table[row, source], value)
    return table


LOCK = 0.8


def outcome(table):
    """separated, singular (both outputs follow one polarization) or mixed."""
    followed = [int(np.argmax(row)) for row in table]
    locked = [table[row, followed[row]] > LOCK for row in range(2)]
    if followed[0] != followed[1] and all(locked):
        return "separated"
    if followed[0] == followed[1] and all(locked):
        return "singular"
    return "mixed"


def trial(link, config, seed, start_free, taps=model.TAPS):
    rng = np.random.default_rng(seed)
    preamble, symbols = channel.burst(link, rng)
    result = model.acquire(preamble, None, config.step_code(3), config, taps,
                           start_free=start_free, keep_outputs=True)
    return result, outcome(correlations(result.outputs, symbols, taps))


def singularity_sweep(config, alphas, phis, seeds, pdl, taps):
    print(f"Singularity, {pdl:g} dB PDL, {seeds} bursts a point (constrained start / free CMA start)")
    print("alpha \\ phi " + "".join(f"{phi:>10.0f}" for phi in phis))
    totals = [0, 0]
    for alpha in alphas:
        row = f"{alpha:>11.0f} "
        for phi in phis:
            counts = []
            for start_free in (False, True):
                singular = 0
                for seed in range(seeds):
                    link = dataclasses.replace(PAPER_LINK, alpha=alpha, phi=phi, pdl=pdl,
                                               phase=float(np.random.default_rng(seed).uniform(-180, 180)))
                    _, kind = trial(link, config, 1000 * seed + 7, start_free, taps)
                    singular += kind == "singular"
                counts.append(singular)
                totals[start_free] += singular
            row += f"{counts[0]:>6d}/{counts[1]:<3d}"
        print(row)
    runs = len(alphas) * len(phis) * seeds
    print(f"singular bursts: constrained start {totals[0]} of {runs}, free CMA start {totals[1]} of {runs}")
    return totals


def pass_table(config, links, seeds, taps):
    print(f"MSE per pass (larger of x and y), threshold {config.mse_threshold}, {seeds} bursts a channel;"
          " switch is the pass after which the equalizer left constrained CMA (median)")
    header = "channel                       " + "".join(f"{p:>7d}" for p in range(config.passes))
    print(header + "  switch  conv")
    summary = []
    for name, link, typical in links:
        rows = []
        switches = []
        converged = 0
        for seed in range(seeds):
            link_seed = dataclasses.replace(link, phase=float(np.random.default_rng(seed + 50).uniform(-180, 180)))
            result, kind = trial(link_seed, config, 1000 * seed + 11, False, taps)
            singular = kind != "separated"
            rows.append([max(entry.mse) for entry in result.log])
            switches.append(result.constrained_passes - 1 if result.switched else None)
            converged += result.below_threshold and not singular
        median = np.median(np.array(rows), axis=0)
        known = [s for s in switches if s is not None]
        switch = f"{np.median(known):.0f}" if known else "-"
        print(f"{name:<30}" + "".join(f"{v:>7.0f}" for v in median) + f"{switch:>8}{converged:>4d}/{seeds}")
        summary.append((name, converged, seeds, typical))
    return summary


def study_links():
    links = [("back to back", channel.Channel(snr=16.0), True)]
    for alpha, pdl in ((20, 0), (45, 0), (45, 1), (70, 1), (45, 3), (70, 3)):
        links.append((f"alpha {alpha} pdl {pdl} dB", dataclasses.replace(PAPER_LINK, alpha=alpha, phi=30, pdl=pdl),
                      pdl <= 1))
    return links


def random_links(count, seed=5):
    rng = np.random.default_rng(seed)
    links = []
    for _ in range(count):
        links.append(channel.Channel(alpha=float(rng.uniform(0, 90)), phi=float(rng.uniform(-180, 180)),
                                     dgd=float(rng.uniform(0, 20)), pdl=float(rng.uniform(0, 3)),
                                     cd=float(rng.uniform(-200, 200)), phase=float(rng.uniform(-180, 180)),
                                     snr=16.0))
    return links


def ensemble(config, count, taps):
    converged = 0
    switches = []
    finals = []
    for index, link in enumerate(random_links(count)):
        result, kind = trial(link, config, index, False, taps)
        converged += result.below_threshold and kind == "separated"
        switches.append(result.constrained_passes if result.switched else config.passes + 1)
        finals.append(max(result.mse_x, result.mse_y))
    print(f"random links (DGD <= 20 ps, PDL <= 3 dB, |CD| <= 200 ps/nm, SNR 16 dB): converged {converged}/{count},"
          f" median switch after pass {np.median(switches) - 1:.0f}, median final MSE {np.median(finals):.0f}")
    return converged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--taps", type=int, default=model.TAPS)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="configuration register, e.g. mse_threshold=100")
    parser.add_argument("--quick", action="store_true")
    args = parser.parse_args()

    config = model.Config()
    for item in args.set:
        name, value = item.split("=")
        if name == "passes":
            config.write(0x03, int(value, 0))
        else:
            setattr(config, name, int(value, 0))
    print(f"registers: modulus {config.modulus} amplitude {config.amplitude} mse_threshold {config.mse_threshold}"
          f" mse_shift {config.mse_shift} passes {config.passes} dd_passes {config.dd_passes}"
          f" step_codes {config.step_codes:#06x}, TAPS {args.taps}")
    print()
    alphas = (0, 15, 30, 40, 45, 50, 60, 75, 90)
    phis = (-90, 0, 90, 180) if not args.quick else (0,)
    totals = singularity_sweep(config, alphas, phis, 2 if args.quick else 3, 3.0, args.taps)
    print()
    summary = pass_table(config, study_links(), args.seeds, args.taps)
    print()
    ensemble(config, 8 if args.quick else 24, args.taps)
    typical = all(converged >= 0.75 * seeds for _, converged, seeds, wanted in summary if wanted)
    return 0 if totals[0] == 0 and typical else 1


if __name__ == "__main__":
    sys.exit(main())
