#!/usr/bin/env python3
"""Threshold flavours of the standard cells after each stage of a build."""

import re
import sys
from pathlib import Path

STAGES = ["place", "cts", "grt", "route", "eco", "6_final"]
VT = re.compile(r"^\s*-\s+\S+\s+(\S+_ASAP7_75t_(R|L|SL))\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def counts(path):
    found = {"L": 0, "R": 0, "SL": 0}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = VT.match(line)
                if match and not match.group(1).startswith(PHYSICAL):
                    found[match.group(2)] += 1
    return found


def main():
    if len(sys.argv) != 2:
        print("usage: vt_stages.py BUILD_FLOW_DIR", file=sys.stderr)
        return 2
    folder = Path(sys.argv[1])
    print(f"{'stage':8s} {'LVT':>7s} {'RVT':>7s} {'SLVT':>7s} {'share':>7s}")
    for stage in STAGES:
        path = folder / f"{stage}.def"
        if not path.exists():
            print(f"VT STAGES FAIL: {path} is missing")
            return 1
        found = counts(path)
        total = sum(found.values())
        if total == 0:
            print(f"VT STAGES FAIL: no standard cell in {path}")
            return 1
        print(f"{stage:8s} {found['L']:7d} {found['R']:7d} {found['SL']:7d} {100.0 * found['SL'] / total:6.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
