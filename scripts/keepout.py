#!/usr/bin/env python3
"""The PLL keep-out of a layout, from its DEF.

The block keeps free a placement blockage at the die's southeast corner,
snapped outward to whole sites and rows. The top is given the square on that
blockage's width at the corner, which lies a fraction of a row inside it, so
that no rail of the row above reaches it.
"""

import re
import sys


def read(path):
    """Die and keep-out as (x0, y0, x1, y1) in microns."""
    units = None
    die = None
    blockages = []
    section = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: die area is not a rectangle: {line.strip()}")
                die = numbers
            elif words[0] == "BLOCKAGES":
                section = "blockages"
            elif words[0] == "END" and len(words) > 1 and words[1] == "BLOCKAGES":
                section = None
            elif section == "blockages" and "PLACEMENT" in words and "RECT" in words:
                blockages.append([float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)][-4:])
    if units is None or die is None:
        raise ValueError(f"{path}: no units or die area")
    corner = [box for box in blockages if box[2] == die[2] and box[1] == die[1]]
    if len(corner) != 1:
        raise ValueError(f"{path}: {len(corner)} placement blockages at the southeast corner, not one")
    x0, y0, x1, _ = corner[0]
    side = x1 - x0
    keepout = (x0, y0, x1, y0 + side)
    read.blockage = tuple(value / units for value in corner[0])
    return tuple(value / units for value in die), tuple(value / units for value in keepout)


if __name__ == "__main__":
    arguments = sys.argv[1:]
    blockage = "--blockage" in arguments
    arguments = [argument for argument in arguments if argument != "--blockage"]
    if len(arguments) != 1:
        print("usage: keepout.py [--blockage] DEF", file=sys.stderr)
        sys.exit(2)
    try:
        _, keepout = read(arguments[0])
    except (OSError, ValueError) as error:
        print(f"KEEPOUT FAIL: {error}")
        sys.exit(1)
    print(" ".join(f"{value:.3f}" for value in (read.blockage if blockage else keepout)))
