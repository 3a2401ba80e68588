#!/usr/bin/env python3
"""Draw the static drop of the worse rail as a PNG map.

Each pixel takes the largest drop of the instance pins inside it. The colour
runs from dark blue at no drop through green and yellow to red at the scale's
top, and a bar of the scale stands at the right-hand edge, with its figures
in mV and in per cent of the supply, drawn in a font of 5 x 7 dots.
"""

import argparse
import csv
import struct
import sys
import zlib

import numpy

SUPPLY = 0.7
RAMP = [(0.0, (20, 30, 110)), (0.35, (30, 150, 90)), (0.65, (230, 210, 40)), (1.0, (200, 30, 30))]


# 5 x 7 dot glyphs, one string of five columns' bits per row, top row first.
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    " ": ["00000"] * 7,
}


def draw_text(pixels, text, left, top, size):
    """Black text into an RGB array, each dot size x size pixels."""
    for index, character in enumerate(text):
        rows = GLYPHS[character]
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * size
                    x = left + (index * 6 + column) * size
                    pixels[y:y + size, x:x + size] = 0


def fail(message):
    print(f"IR MAP FAIL: {message}")
    sys.exit(1)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return [round(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb)]
    return list(RAMP[-1][1])


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def read_drops(path, net):
    drops = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                try:
                    x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
                except (KeyError, ValueError):
                    fail(f"unparsed line in {path}: {row}")
                drops.append((x, y, (SUPPLY - volts if net == "VDD" else volts) * 1e3))
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    if not drops:
        fail(f"{path} holds no instance")
    return drops


def die_size(path):
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                if line.startswith("DIEAREA"):
                    numbers = [float(value) for value in line.replace("(", " ").replace(")", " ").split()[1:5]]
                    return numbers[2] / units, numbers[3] / units
    except (OSError, ValueError, IndexError, NameError) as error:
        fail(f"no die area in {path}: {error}")
    fail(f"no die area in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off's ir folder, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("image")
    parser.add_argument("--def", dest="design", required=True, help="the layout, for its die area")
    parser.add_argument("--scale", type=float, default=7.0, help="drop in mV at the top of the colour scale")
    parser.add_argument("--pixel", type=float, default=1.08, help="um per cell of the map, two rows")
    parser.add_argument("--zoom", type=int, default=3, help="pixels per cell")
    args = parser.parse_args()

    rails = {net: read_drops(f"{args.folder}/{net}.voltage.csv", net) for net in ("VDD", "VSS")}
    net = max(rails, key=lambda name: max(drop for _, _, drop in rails[name]))
    width_um, height_um = die_size(args.design)
    columns = int(width_um / args.pixel) + 1
    rows = int(height_um / args.pixel) + 1
    drop = numpy.full((rows, columns), -1.0)
    for x, y, value in rails[net]:
        column, line = int(x / args.pixel), rows - 1 - int(y / args.pixel)
        if not (0 <= column < columns and 0 <= line < rows):
            fail(f"a pin at ({x}, {y}) lies outside the die")
        drop[line, column] = max(drop[line, column], value)

    bar = 12
    pixels = numpy.full((rows, columns + bar + 4, 3), 255, dtype=numpy.int32)
    for line in range(rows):
        for column in range(columns):
            if drop[line, column] >= 0:
                pixels[line, column] = colour(drop[line, column] / args.scale)
        pixels[line, columns + 4:] = colour(1.0 - line / (rows - 1))
    pixels = numpy.repeat(numpy.repeat(pixels, args.zoom, axis=0), args.zoom, axis=1)

    # Figures of the bar: five ticks from 0 to the scale's top, in mV and in
    # per cent of the supply.
    size = 2
    labels = []
    for tick in range(5):
        millivolts = args.scale * tick / 4
        labels.append((tick, f"{millivolts:.2f} mV {millivolts / (SUPPLY * 1e3) * 100:.2f}%"))
    text_width = max(len(text) for _, text in labels) * 6 * size
    height = pixels.shape[0]
    margin = 7 * size
    framed = numpy.full((height + 2 * margin, pixels.shape[1] + text_width + 16, 3), 255, dtype=numpy.int32)
    framed[margin:margin + height, :pixels.shape[1]] = pixels
    left = pixels.shape[1] + 6
    for tick, text in labels:
        centre = margin + round((height - 1) * (1 - tick / 4))
        framed[centre, left - 6:left - 2] = 0
        draw_text(framed, text, left, centre - (7 * size) // 2, size)
    write_png(args.image, framed)
    print(f"{net}, the worse rail: {len(rails[net])} pins, worst {drop.max():.2f} mV, "
          f"scale 0 to {args.scale:.1f} mV, {args.image}")


if __name__ == "__main__":
    main()
