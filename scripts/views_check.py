#!/usr/bin/env python3
import argparse
import math
import re
import sys

# PORT GROUPS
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


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


def group_of(port):
    for name, members in GROUPS:
        if base(port) in members:
            return name
    return None


def number(text):
    return math.inf if text == "inf" else float(text)


def read_flat(path):
    clocks = {}
    delays = {}
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "clock":
            clocks.setdefault(fields[1], {})["period"] = float(fields[2])
        elif kind == "uncertainty":
            clocks.setdefault(fields[1], {})[fields[2]] = float(fields[3])
        elif kind == "delay":
            _, port, direction, clock, side, _, effective = fields
            delays.setdefault(port, {"direction": direction, "clock": clock})[side] = float(effective)
        elif kind == "slack":
            slacks[fields[1]] = (number(fields[2]), number(fields[3]))
    return clocks, delays, slacks


def read_view(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            slacks[fields[1]] = (number(fields[2]), number(fields[3]))
    return slacks


def figures(clock, delay, setup, hold):
    """Setup and hold at an input pin, or clock-to-output max and min at an output pin, from the clock pin."""
    period = clock["period"]
    before = clock.get("setup", 0.0)
    after = clock.get("hold", 0.0)
    if delay["direction"] == "input":
        return period - before - delay["max"] - setup, delay["min"] - after - hold
    return period - before - delay["max"] - setup, hold + after - delay["min"]


def worst(values, pick):
    finite = [value for value in values if not math.isinf(value)]
    return pick(finite) if finite else math.inf


def show(value):
    return "-" if math.isinf(value) else f"{value:.1f}"


def compare(corner, flat_path, view_path, tolerance, skipped, margins):
    mode = corner.split("-")[0]
    skipped = {port for (where, port) in skipped if where == mode}
    margins = {port: value for (where, port), value in margins.items() if where == mode}
    clocks, delays, flat = read_flat(flat_path)
    view = read_view(view_path)
    problems = []
    rows = []
    for name, _ in GROUPS:
        ports = sorted(port for port in flat if group_of(port) == name and base(port) not in skipped)
        entry = {"setup": [[], []], "hold": [[], []], "first": [[], []], "second": [[], []],
                 "optimism": [-math.inf, -math.inf], "timed": 0, "direction": set()}
        for port in ports:
            if port not in view:
                problems.append(f"{corner} {port}: missing in the view session")
                continue
            for side in (0, 1):
                flat_slack = flat[port][side]
                view_slack = view[port][side]
                check = "setup" if side == 0 else "hold"
                if math.isinf(flat_slack) and math.isinf(view_slack):
                    continue
                if math.isinf(view_slack):
                    problems.append(f"{corner} {port}: {check} is timed flat ({flat_slack:.1f} ps) but not through the view")
                    continue
                if math.isinf(flat_slack):
                    continue
                entry[check][0].append(flat_slack)
                entry[check][1].append(view_slack)
                optimism = view_slack - flat_slack
                entry["optimism"][side] = max(entry["optimism"][side], optimism)
                if optimism > max(tolerance, margins.get(base(port), 0.0)):
                    problems.append(f"{corner} {port}: {check} slack {view_slack:.1f} ps through the view, "
                                    f"{flat_slack:.1f} ps flat, optimistic by {optimism:.1f} ps")
            if port in delays and not any(math.isinf(value) for value in flat[port] + view[port]):
                delay = delays[port]
                clock = clocks[delay["clock"]]
                entry["direction"].add(delay["direction"])
                entry["timed"] += 1
                for index, slacks in enumerate((flat[port], view[port])):
                    first, second = figures(clock, delay, *slacks)
                    entry["first"][index].append(first)
                    entry["second"][index].append(second)
        rows.append((name, entry))
    if not any(entry["setup"][0] or entry["hold"][0] for _, entry in rows):
        problems.append(f"{corner}: no port is timed flat")
    return rows, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, metavar="MODE-CORNER:FLAT:VIEW")
    parser.add_argument("--tolerance", type=float, required=True, help="ps of optimism allowed")
    parser.add_argument("--skip", action="append", default=[], metavar="MODE:PORT:REASON",
                        help="a port left out of the comparison in one mode, with the reason")
    parser.add_argument("--margin", action="append", default=[], metavar="MODE:PORT:PS",
                        help="optimism allowed at a port in one mode, because the top keeps that margin")
    parser.add_argument("--table", help="tab-separated copy of the table")
    options = parser.parse_args()

    lines = []
    problems = []
    header = ("corner", "group", "bits", "setup_flat", "setup_view", "hold_flat", "hold_view",
              "optimism_setup", "optimism_hold", "figure", "first_flat", "first_view", "second_flat", "second_view")
    skipped = {}
    for item in options.skip:
        mode, port, reason = item.split(":", 2)
        skipped[(mode, port)] = reason
    margins = {}
    for item in options.margin:
        mode, port, value = item.split(":")
        margins[(mode, port)] = float(value)
    for item in options.corner:
        corner, flat_path, view_path = item.split(":")
        try:
            rows, found = compare(corner, flat_path, view_path, options.tolerance, skipped, margins)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"VIEWS CHECK FAIL: can't read the {corner} results: {error}")
            return 1
        problems += found
        for name, entry in rows:
            figure = {"input": "setup/hold", "output": "clk-to-out max/min"}.get("".join(entry["direction"]), "-")
            lines.append((corner, name, str(entry["timed"]),
                          show(worst(entry["setup"][0], min)), show(worst(entry["setup"][1], min)),
                          show(worst(entry["hold"][0], min)), show(worst(entry["hold"][1], min)),
                          show(entry["optimism"][0]), show(entry["optimism"][1]), figure,
                          show(worst(entry["first"][0], max)), show(worst(entry["first"][1], max)),
                          show(worst(entry["second"][0], max if "input" in entry["direction"] else min)),
                          show(worst(entry["second"][1], max if "input" in entry["direction"] else min))))

    widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
    for row in [header] + lines:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    if options.table:
        with open(options.table, "w") as table:
            for row in [header] + lines:
                table.write("\t".join(row) + "\n")

    for (mode, port), reason in skipped.items():
        print(f"not judged: {port} in {mode} mode, {reason}")
    for (mode, port), value in margins.items():
        print(f"margin: {port} in {mode} mode may read up to {value:g} ps optimistic, which the top must keep")
    for problem in problems[:40]:
        print(f"FAIL  {problem}")
    if len(problems) > 40:
        print(f"FAIL  ... and {len(problems) - 40} more")
    if problems:
        print(f"VIEWS CHECK FAIL: {len(problems)} problems, ports optimistic beyond {options.tolerance:g} ps "
              "or timed flat only, or nothing to compare")
        return 1
    print(f"VIEWS CHECK PASS: no view optimistic beyond {options.tolerance:g} ps, or a stated margin, "
          f"in {len(options.corner)} mode and corner pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
