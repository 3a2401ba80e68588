#!/usr/bin/env python3
"""Compare the trial top timed through the views with the same top timed flat.

Each session gives the setup and hold slack of every top port of every
instance. A port whose slack through the views is more than the tolerance
above its flat slack fails, and so does a port that one session times and the
other does not. The table gives, per instance and port group, the worst slack
of each session and the largest optimism of any port of the group.
"""

import argparse
import math
import re
import sys

GROUPS = [
    ("north inputs", ["mac_data", "mac_valid"]),
    ("north output", ["mac_ready"]),
    ("east outputs", ["tap_data", "tap_valid"]),
    ("west inputs", ["cap_data", "cap_valid", "cap_start"]),
    ("resets", ["rst_n", "cap_rst_n"]),
    ("scan inputs", ["scan_in", "scan_en", "scan_mode"]),
    ("scan outputs", ["scan_out"]),
]
CLOCKS = {"clk_fast", "clk_cap"}


def group_of(pin):
    name = re.sub(r"\[\d+\]$", "", pin)
    for group, members in GROUPS:
        if name in members:
            return group
    return None


def number(text):
    return math.inf if text == "inf" else float(text)


def read(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"{path} can't be read: {error}")
    for number_, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) != 5:
            raise ValueError(f"{path} line {number_}: unparsed: {line}")
        slacks[(fields[1], fields[2])] = (number(fields[3]), number(fields[4]))
    if not slacks:
        raise ValueError(f"{path} holds no port")
    return slacks


def show(value):
    return "-" if math.isinf(value) else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, metavar="NAME:FLAT:VIEW")
    parser.add_argument("--tolerance", type=float, required=True, help="ps of optimism allowed")
    parser.add_argument("--table", help="tab-separated copy of the table")
    options = parser.parse_args()

    header = ("run", "instance", "group", "ports", "setup_flat", "setup_view", "hold_flat", "hold_view",
              "optimism_setup", "optimism_hold")
    lines = []
    problems = []
    compared = 0
    for item in options.run:
        name, flat_path, view_path = item.split(":")
        try:
            flat = read(flat_path)
            view = read(view_path)
        except ValueError as error:
            print(f"TOP TRIAL CHECK FAIL: {error}")
            return 1
        if set(flat) != set(view):
            problems.append(f"{name}: the sessions name different ports")
        entries = {}
        for (instance, pin), flat_slacks in sorted(flat.items()):
            if base_is_clock(pin):
                continue
            group = group_of(pin)
            if group is None:
                problems.append(f"{name} {instance} {pin}: in no port group")
                continue
            entry = entries.setdefault((instance, group), {"ports": 0, "flat": [math.inf, math.inf],
                                                           "view": [math.inf, math.inf],
                                                           "optimism": [-math.inf, -math.inf]})
            view_slacks = view.get((instance, pin), (math.inf, math.inf))
            timed = False
            for side, check in enumerate(("setup", "hold")):
                flat_slack = flat_slacks[side]
                view_slack = view_slacks[side]
                if math.isinf(flat_slack) and math.isinf(view_slack):
                    continue
                if math.isinf(view_slack) or math.isinf(flat_slack):
                    where = "flat" if math.isinf(view_slack) else "through the views"
                    problems.append(f"{name} {instance} {pin}: {check} is timed {where} only")
                    continue
                timed = True
                entry["flat"][side] = min(entry["flat"][side], flat_slack)
                entry["view"][side] = min(entry["view"][side], view_slack)
                optimism = view_slack - flat_slack
                entry["optimism"][side] = max(entry["optimism"][side], optimism)
                compared += 1
                if optimism > options.tolerance:
                    problems.append(f"{name} {instance} {pin}: {check} slack {view_slack:.1f} ps through the view, "
                                    f"{flat_slack:.1f} ps flat, optimistic by {optimism:.1f} ps")
            entry["ports"] += timed
        for (instance, group), entry in sorted(entries.items()):
            lines.append((name, instance, group, str(entry["ports"]), show(entry["flat"][0]), show(entry["view"][0]),
                          show(entry["flat"][1]), show(entry["view"][1]), show(entry["optimism"][0]),
                          show(entry["optimism"][1])))

    widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
    for row in [header] + lines:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    if options.table:
        with open(options.table, "w") as table:
            for row in [header] + lines:
                table.write("\t".join(row) + "\n")
    if not compared:
        problems.append("no port is timed in both sessions")
    for problem in problems[:40]:
        print(f"FAIL  {problem}")
    if len(problems) > 40:
        print(f"FAIL  ... and {len(problems) - 40} more")
    if problems:
        print(f"TOP TRIAL CHECK FAIL: {len(problems)} problems")
        return 1
    print(f"TOP TRIAL CHECK PASS: {compared} port slacks in {len(options.run)} runs, "
          f"none through the views optimistic beyond {options.tolerance:g} ps")
    return 0


def base_is_clock(pin):
    return re.sub(r"\[\d+\]$", "", pin) in CLOCKS


if __name__ == "__main__":
    sys.exit(main())
