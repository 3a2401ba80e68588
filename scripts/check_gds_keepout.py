#!/usr/bin/env python3
"""Fail on any shape of the block inside the PLL keep-out of its GDS.

Every layer of the stream is read through the whole hierarchy, the outline
layer included. A shape that only touches the keep-out's edge passes.
"""

import argparse
import sys

import klayout.db as db

import keepout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for the keep-out")
    parser.add_argument("gds")
    options = parser.parse_args()

    try:
        _, corner = keepout.read(options.def_file)
    except (OSError, ValueError) as error:
        print(f"GDS KEEP-OUT FAIL: {error}")
        return 1
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        print(f"GDS KEEP-OUT FAIL: {options.gds} can't be read: {error}")
        return 1
    top = layout.top_cell()
    dbu = layout.dbu
    area = db.Box(*[int(round(value / dbu)) for value in corner])
    search = area.enlarged(int(round(1.0 / dbu)))

    failures = 0
    layers = 0
    nearest = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = db.Region(top.begin_shapes_rec_touching(index, search))
        layers += 1
        inside = shapes & db.Region(area)
        if not inside.is_empty():
            failures += 1
            where = inside.bbox()
            print(f"FAIL  layer {info.layer}/{info.datatype}: {inside.count()} shapes, "
                  f"{inside.area() * dbu * dbu:.4f} um2 in the keep-out, within "
                  f"({where.left * dbu:.3f} {where.bottom * dbu:.3f}) ({where.right * dbu:.3f} {where.top * dbu:.3f})")
            continue
        for polygon in shapes.each():
            gap = polygon.bbox()
            dx = max(area.left - gap.right, gap.left - area.right, 0)
            dy = max(area.bottom - gap.top, gap.bottom - area.top, 0)
            distance = max(dx, dy) * dbu
            if nearest is None or distance < nearest[0]:
                nearest = (distance, f"{info.layer}/{info.datatype}")
    if layers == 0:
        print(f"GDS KEEP-OUT FAIL: {options.gds} holds no layer")
        return 1
    size = f"({corner[0]:.3f} {corner[1]:.3f}) ({corner[2]:.3f} {corner[3]:.3f}) um"
    if failures:
        print(f"GDS KEEP-OUT FAIL: {failures} of {layers} layers have shapes in the keep-out {size}")
        return 1
    near = f", nearest shape {nearest[0]:.3f} um away on {nearest[1]}" if nearest else ""
    print(f"GDS KEEP-OUT PASS: none of {layers} layers has a shape in the keep-out {size}{near}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
