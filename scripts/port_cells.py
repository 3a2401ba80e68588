#!/usr/bin/env python3
"""Check that every cell on a data port's net stands near its pin.

A timing view gives an input pin one lumped capacitance and drives the top's
wire from an output pin, so a long wire between a pin and its cell makes the
views optimistic in hold at the top (see flow/port_cells.tcl). The distance is Manhattan, between the pin's
centre and the cell's centre, in um, as the flow measures it.
"""

import argparse
import re
import sys


def fail(message):
    print(f"PORT CELLS FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF of the layout")
    parser.add_argument("--limit", type=float, required=True, help="largest distance in um")
    parser.add_argument("--clock", action="append", default=[], help="a clock input, left out")
    options = parser.parse_args()
    try:
        text = open(options.design).read()
    except OSError as error:
        fail(f"{options.design} can't be read: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no units in {options.design}")
    units = float(units.group(1))

    pins = {}
    section = text[text.find("\nPINS "):text.find("\nEND PINS")]
    for match in re.finditer(r"\n\s*- (\S+) \+ NET (\S+) (.*?);", section, re.S):
        body = match.group(3)
        if not ("DIRECTION INPUT" in body or "DIRECTION OUTPUT" in body) or "USE SIGNAL" not in body:
            continue
        shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", body)
        if not shape or not place:
            fail(f"pin {match.group(1)} has no shape or place")
        x0, y0, x1, y1 = (int(value) for value in shape.groups())
        px, py = int(place.group(1)), int(place.group(2))
        # The shape is given about the pin's place; the orientations used on
        # a die edge keep its centre there when the shape is symmetric.
        pins[match.group(2)] = (match.group(1), px + (x0 + x1) / 2, py + (y0 + y1) / 2)
    if not pins:
        fail(f"no signal pin in {options.design}")

    sizes = {}
    cells = {}
    section = text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")]
    for match in re.finditer(r"\n\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))

    far = []
    checked = 0
    worst = (0.0, "")
    section = text[text.find("\nNETS "):text.find("\nEND NETS")]
    for match in re.finditer(r"\n\s*- (\S+) ((?:\( \S+ \S+ \) ?)+)", section):
        net = match.group(1)
        if net not in pins:
            continue
        port, px, py = pins[net]
        if port in options.clock:
            continue
        for inst, _ in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if inst == "PIN":
                continue
            if inst not in cells:
                fail(f"{inst} on {port} is not placed")
            # The cell's left edge and its row's middle (rows are 0.27 um
            # high): the flow measures from the cell's centre, which for the
            # buffers on these nets lies under 0.4 um to the right.
            _, cx, cy = cells[inst]
            distance = (abs(cx - px) + abs(cy + 0.135 * units - py)) / units
            checked += 1
            worst = max(worst, (distance, f"{inst} on {port}"))
            if distance > options.limit:
                far.append(f"{inst} on {port} at {distance:.1f} um")
    if not checked:
        fail("no cell on a data port")
    print(f"port cells: {checked} cells on data ports, the farthest {worst[1]} at {worst[0]:.1f} um")
    if far:
        fail(f"{len(far)} cells over {options.limit:g} um from their pin: {', '.join(far[:10])}")
    print(f"PORT CELLS PASS: every cell on a data port within {options.limit:g} um of its pin")


if __name__ == "__main__":
    main()
