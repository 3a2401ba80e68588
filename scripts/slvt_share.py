#!/usr/bin/env python3
import re
import sys

LIMIT_PCT = 25.0
CELL = re.compile(r"^\s*(\S+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 2:
        print("usage: slvt_share.py NETLIST", file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1]) as netlist:
            text = netlist.read()
    except OSError as error:
        print(f"SLVT SHARE FAIL: {error}")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    for match in CELL.finditer(text):
        if not match.group(1).startswith(PHYSICAL):
            counts[match.group(2)] += 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"SLVT SHARE FAIL: no standard cell found in {sys.argv[1]}")
        return 1

    share = 100.0 * counts["SL"] / cells
    print(f"cells {cells}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    if share > LIMIT_PCT:
        print(f"SLVT SHARE FAIL: {share:.1f}% of cells are SLVT, over {LIMIT_PCT:.0f}%")
        return 1
    print(f"SLVT SHARE PASS: {share:.1f}% of cells are SLVT, at most {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
