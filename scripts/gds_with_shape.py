#!/usr/bin/env python3
"""Copy a GDS with one M5 box put into the PLL keep-out, for the keep-out
check's bad case."""

import sys

import klayout.db as db

import keepout

M5 = (50, 0)


def main():
    if len(sys.argv) != 4:
        print("usage: gds_with_shape.py DEF GDS OUT", file=sys.stderr)
        return 2
    _, corner = keepout.read(sys.argv[1])
    layout = db.Layout()
    layout.read(sys.argv[2])
    dbu = layout.dbu
    x = (corner[0] + corner[2]) / 2
    y = (corner[1] + corner[3]) / 2
    box = db.Box(int(round(x / dbu)), int(round(y / dbu)), int(round((x + 0.024) / dbu)), int(round((y + 1.0) / dbu)))
    layout.top_cell().shapes(layout.layer(*M5)).insert(box)
    layout.write(sys.argv[3])
    return 0


if __name__ == "__main__":
    sys.exit(main())
