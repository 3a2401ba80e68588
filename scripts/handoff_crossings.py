#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import sys

SYNCHRONOUS = ["clk_fast", "clk_half", "clk_quarter"]
CORNERS = [("slow", "SS"), ("fast", "FF")]
CHECKS = [("setup_slack_ps", "setup_exception"), ("hold_slack_ps", "hold_exception")]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def rows(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def number(text):
    return None if text == "-" else float(text)


def show(value):
    return "-" if value is None else f"{value:.1f}"


def lowest(values):
    return min(values, default=None)


def farthest(rows):
    measured = [row for row in rows if row["skew"] is not None]
    return max(measured, key=lambda row: abs(row["skew"])) if measured else None


def read_corner(folder, corner):
    pairs = rows(os.path.join(folder, f"pairs_{corner}.tsv"))
    log = open(os.path.join(folder, f"{corner}.log")).read()
    verdict = re.search(r"^CROSSING REPORT (PASS|FAIL|PARTIAL):?.*(\n  .*)*", log, re.M)
    if verdict is None:
        raise ValueError(f"no verdict in {corner}.log")
    clocks = {}
    for row in pairs:
        row["skew"] = number(row["skew_ps"])
        clocks.setdefault((row["launch"], row["capture"]), []).append(row)
    lines = [line.strip() for line in verdict.group(0).split("\n")]
    return clocks, lines[0].rstrip(":") + ("" if len(lines) == 1 else ": " + ", ".join(lines[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of the crossing reports")
    parser.add_argument("--layout", required=True, help="the DEF that the reports timed")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        corners = {corner: read_corner(options.reports, corner) for corner, _ in CORNERS}
        layout = sha256(options.layout)[:12]
    except (OSError, ValueError, KeyError) as error:
        print(f"CROSSING TABLE FAIL: can't read the crossing reports: {error}")
        return 1

    # PAIRS BY CLOCK
    table = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Launch",
        "     - Capture",
        "     - Corner",
        "     - Pairs",
        "     - Launch registers",
        "     - Capture registers",
        "     - Worst setup (ps)",
        "     - Worst hold (ps)",
        "     - Worst skew (ps)",
        "     - Worst at a gate (ps)",
    ]
    exceptions = {}
    ports = {}
    for launch in SYNCHRONOUS:
        for capture in SYNCHRONOUS:
            if launch == capture:
                continue
            for corner, tag in CORNERS:
                found = corners[corner][0].get((launch, capture), [])
                registers = [row for row in found if row["kind"] != "port"]
                gates = [row for row in found if row["kind"] == "gate"]
                ports[tag] = ports.get(tag, 0) + len(found) - len(registers)
                for row in found:
                    for slack, exception in CHECKS:
                        if row[exception] != "none":
                            exceptions[row[exception]] = exceptions.get(row[exception], 0) + 1
                table += [
                    f"   * - {launch}",
                    f"     - {capture}",
                    f"     - {tag}",
                    f"     - {len(found)}",
                    f"     - {len({row['launch_register'] for row in registers})}",
                    f"     - {len({row['capture_register'] for row in registers})}",
                    f"     - {show(lowest(number(row['setup_slack_ps']) for row in found if row['setup_slack_ps'] != '-'))}",
                    f"     - {show(lowest(number(row['hold_slack_ps']) for row in found if row['hold_slack_ps'] != '-'))}",
                    f"     - {show(None if farthest(registers) is None else farthest(registers)['skew'])}",
                    f"     - {show(None if farthest(gates) is None else farthest(gates)['skew'])}",
                ]

    # WORST PAIRS
    extremes = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Corner",
        "     - Capture kind",
        "     - Clocks",
        "     - Launch register",
        "     - Capture register",
        "     - Skew (ps)",
    ]
    for corner, tag in CORNERS:
        everything = [row for found in corners[corner][0].values() for row in found]
        for kind in ("register", "gate"):
            row = farthest([row for row in everything if row["kind"] == kind])
            if row is None:
                extremes += [f"   * - {tag}", f"     - {kind}", "     - -", "     - none", "     - none", "     - -"]
                continue
            extremes += [
                f"   * - {tag}",
                f"     - {kind}",
                f"     - {row['launch']} to {row['capture']}",
                f"     - ``{row['launch_register']}``",
                f"     - ``{row['capture_register']}``",
                f"     - {show(row['skew'])}",
            ]

    text = [
        "Crossings between the synchronous clocks",
        "========================================",
        "",
        f".. Generated by scripts/handoff_crossings.py from the crossing reports of layout {layout}. Do not edit.",
        "",
        "Every pair of launch and capture register on a path between clk_fast, clk_half and clk_quarter of the "
        f"routed layout (DEF sha256 {layout}) is timed for setup and for hold at SS and FF on the sign-off "
        "parasitics. The slack of a pair is that of its worst path. Its skew is the capture register's clock "
        "latency less the launch register's, each latency taken midway between early and late arrival. A clock "
        "gate counts as a capture register, because its latch captures the enable, and the worst skew at a gate "
        "is also given apart. The limit is 80 ps at every pair.",
        "",
        "We list every pair, with both latencies, both slacks and any exception, in the pair lists of the hand-off "
        "(pairs_slow.tsv and pairs_fast.tsv in its crossings folder). The table counts the pairs of each clock "
        "pair and the distinct registers on either side, and gives the worst slack and the skew largest in "
        f"magnitude. A path that starts or ends at a port has no register there, so it is timed but has no "
        f"skew. There are {ports['SS']} such pairs at SS and {ports['FF']} at FF.",
        "",
        *table,
        "",
        "The register pair with the largest skew at each corner:",
        "",
        *extremes,
        "",
    ]
    if exceptions:
        text.append("Exceptions on these pairs, with the reason that the constraints give:")
        text.append("")
        text += [f"- {reason} ({count} pair checks)" for reason, count in sorted(exceptions.items())]
    else:
        text.append("No timing exception applies to any pair between the synchronous clocks. Every one is timed "
                    "with the timer's default relation between its launch and capture edges.")
    text.append("")
    text.append("The crossing report's verdict at each corner:")
    text.append("")
    text += [f"- {tag}: ``{corners[corner][1]}``" for corner, tag in CORNERS]
    text.append("")

    with open(options.out, "w") as out:
        out.write("\n".join(text))
    print(f"crossing table of layout {layout} written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
