#!/usr/bin/env python3
"""Split the static drop of a rail by layer group.

Each run of scripts/ir_layers.tcl makes more layer groups ideal, from the
mesh down to the rails. The drop that a group takes away from the run before
is that group's share, so the shares add up to the whole drop.
"""

import argparse
import csv
import os
import statistics
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

GROUPS = [
    ("M9 and M8 mesh", "M9 V8 M8"),
    ("M7 junctions", "V7 M7 V6"),
    ("M6 straps", "M6 V5"),
    ("M5 straps", "M5"),
    ("M4 macro pins and V2 to V4 stacks", "V4 M4 V3 M3 V2"),
    ("M1 and M2 rails", "M2 V1 M1"),
]
SUPPLY = 0.7


def fail(message):
    print(f"IR SPLIT FAIL: {message}")
    sys.exit(1)


def read_drops(path, net):
    drops = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                try:
                    volts = float(row["Voltage"])
                except (KeyError, ValueError):
                    fail(f"unparsed line in {path}: {row}")
                drop = SUPPLY - volts if net == "VDD" else volts
                drops[row["Instance"]] = (drop, row["X location"], row["Y location"])
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    if not drops:
        fail(f"{path} holds no instance")
    return drops


def solve(args, net, index, macro_mw):
    ideal = " ".join(layers for _, layers in GROUPS[:index]) or "none"
    environment = dict(os.environ, DESIGN=args.design, POWER=args.power, NET=net, IDEAL=ideal, VOLTS=str(SUPPLY),
                       VOLTAGE_FILE=f"{args.folder}/{net}.{index}.csv", GRID=args.grid or "none")
    environment.update({f"MACRO_MW_{name}": str(value) for name, value in macro_mw.items()})
    with open(f"{args.folder}/{net}.{index}.log", "w") as log:
        result = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", "scripts/ir_layers.tcl"],
                                env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the run of {net} with {ideal} ideal stopped (see {args.folder}/{net}.{index}.log)")


def compare(folder, signoff, net):
    ours = read_drops(f"{folder}/{net}.0.csv", net)
    theirs = read_drops(f"{signoff}/{net}.voltage.csv", net)
    if set(ours) != set(theirs):
        fail(f"{net}: the sign-off voltages name other instances than ours")
    spread = max(abs(ours[name][0] - theirs[name][0]) for name in ours)
    worst = abs(max(drop for drop, _, _ in ours.values()) - max(drop for drop, _, _ in theirs.values()))
    print(f"{net}: worst drop within {worst * 1e3:.3f} mV of sign-off's, each instance within {spread * 1e3:.3f} mV")
    if worst > 5e-5 or spread > 5e-4:
        fail(f"{net}: our solution is not sign-off's (worst drop {worst * 1e3:.3f} mV, instance {spread * 1e3:.3f} mV apart)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of NET.K.csv, K = 0 for no ideal group up to 6")
    parser.add_argument("--design", help="DEF to solve; without it the folder's runs are read as they are")
    parser.add_argument("--power", help="sign-off's power/instances.tsv")
    parser.add_argument("--limits", default="signoff/dogfish_beq.limits.toml", help="macro power added by sign-off")
    parser.add_argument("--grid", help="folder of the grid scripts to build on the DEF in place of its own")
    parser.add_argument("--signoff", help="sign-off's ir folder: our whole solution must equal its voltages")
    parser.add_argument("--jobs", type=int, default=7)
    parser.add_argument("--whole", action="store_true", help="solve the whole grid only, with no group ideal")
    parser.add_argument("--limit", type=float, help="largest static drop per rail, in percent of the supply")
    parser.add_argument("--net", action="append", default=None)
    parser.add_argument("--region", help="x0,y0,x1,y1 in um: standard cells of a typical area")
    parser.add_argument("--probe", action="append", default=[], help="an instance to report as well")
    parser.add_argument("--supply", type=float, default=0.7,
                        help="supply voltage of the corner whose power is read, in V (default TT's 0.7)")
    args = parser.parse_args()
    global SUPPLY
    SUPPLY = args.supply

    region = [float(value) for value in args.region.split(",")] if args.region else None
    nets = args.net or ["VDD", "VSS"]
    if args.design:
        if not args.power:
            fail("--design needs --power")
        try:
            with open(args.limits, "rb") as handle:
                macro_mw = tomllib.load(handle)["power"]["macro_mw"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            fail(f"no macro power in {args.limits}: {error}")
        os.makedirs(args.folder, exist_ok=True)
        with ThreadPoolExecutor(args.jobs) as pool:
            counts = 1 if args.whole else len(GROUPS) + 1
            runs = [pool.submit(solve, args, net, index, macro_mw) for net in nets for index in range(counts)]
            for run in runs:
                run.result()
    if args.signoff:
        for net in nets:
            compare(args.folder, args.signoff, net)
    misses = []
    for net in nets:
        drops = read_drops(f"{args.folder}/{net}.0.csv", net)
        name = max(drops, key=lambda key: drops[key][0])
        percent = drops[name][0] / SUPPLY * 100
        print(f"{net}: worst static drop {drops[name][0] * 1e3:.2f} mV ({percent:.2f}%) at {name}")
        if args.limit is not None and percent > args.limit:
            misses.append(f"{net} drops {percent:.2f}%, over {args.limit}%")
    if args.whole:
        if misses:
            fail(", ".join(misses))
        return
    for net in nets:
        runs = [read_drops(f"{args.folder}/{net}.{k}.csv", net) for k in range(len(GROUPS) + 1)]
        names = set(runs[0])
        for run in runs[1:]:
            if set(run) != names:
                fail(f"{net}: the runs hold different instances")
        worst = max(names, key=lambda name: runs[0][name][0])

        # Standard cells of the area, fillers and taps left out
        cells = [
            name for name in names
            if not name.startswith(("FILLER", "PHY_", "TAP")) and ".u_macro" not in name
            and (region is None or (region[0] <= float(runs[0][name][1]) <= region[2]
                                    and region[1] <= float(runs[0][name][2]) <= region[3]))
        ]
        if not cells:
            fail(f"{net}: no standard cell in the region")

        def typical(run):
            return statistics.median(run[name][0] for name in cells)

        def worst_cell(run):
            return max(run[name][0] for name in cells)

        probes = [
            (f"worst, {worst} ({runs[0][worst][1]}, {runs[0][worst][2]})", lambda run: run[worst][0]),
            (f"standard cells{' in ' + args.region if region else ''}, worst", worst_cell),
            (f"standard cells{' in ' + args.region if region else ''}, median ({len(cells)})", typical),
        ]
        for name in args.probe:
            if name not in names:
                fail(f"{net}: no instance {name}")
            probes.insert(1, (f"{name} ({runs[0][name][1]}, {runs[0][name][2]})",
                              lambda run, name=name: run[name][0]))
        print(f"\n{net}")
        header = f"{'group':36}" + "".join(f"{label.split(',')[0][:14]:>16}" for label, _ in probes)
        for label, _ in probes:
            print(f"  probe: {label}")
        print(header)
        for index, (group, _) in enumerate(GROUPS):
            shares = [probe(runs[index]) - probe(runs[index + 1]) for _, probe in probes]
            print(f"{group:36}" + "".join(f"{share * 1e3:13.2f} mV" for share in shares))
        rest = [probe(runs[-1]) for _, probe in probes]
        print(f"{'left with every group ideal':36}" + "".join(f"{value * 1e3:13.2f} mV" for value in rest))
        totals = [probe(runs[0]) for _, probe in probes]
        print(f"{'whole drop':36}" + "".join(f"{value * 1e3:13.2f} mV" for value in totals))
        print(f"{'':36}" + "".join(f"{value / SUPPLY * 100:14.2f} %" for value in totals))
    if misses:
        fail(", ".join(misses))
    print(f"IR SPLIT PASS{': every rail within ' + str(args.limit) + '%' if args.limit is not None else ''}")


if __name__ == "__main__":
    main()
