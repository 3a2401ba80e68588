#!/usr/bin/env python3
"""Give the merged GDS the block's outline without the PLL keep-out.

The stream writer draws the die area as one rectangle on the outline layer and
the keep-out's placement blockage as a box of its own. Both would put shapes
of the block into the corner that belongs to the top, so the outline becomes
the die less the keep-out, and the blockage marker is dropped.
"""

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import keepout  # noqa: E402

OUTLINE = (235, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--blockage-layer", default="31/0",
                        help="layer of the stream writer's placement blockages")
    options = parser.parse_args()

    die, corner = keepout.read(options.def_file)
    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    def box(values):
        return db.Box(*[int(round(value / dbu)) for value in values])

    die_box = box(die)
    corner_box = box(corner)

    # OUTLINE
    outline = layout.find_layer(*OUTLINE)
    if outline is None:
        print(f"GDS OUTLINE FAIL: no outline layer {OUTLINE[0]}/{OUTLINE[1]}")
        return 1
    shapes = top.shapes(outline)
    boxes = [shape for shape in shapes.each() if shape.is_box() and shape.box == die_box]
    if len(boxes) != 1 or shapes.size() != 1:
        print(f"GDS OUTLINE FAIL: the outline layer holds {shapes.size()} shapes, not the die's rectangle alone")
        return 1
    shapes.clear()
    for polygon in (db.Region(die_box) - db.Region(corner_box)).each():
        shapes.insert(polygon)

    # BLOCKAGE MARKER
    layer, datatype = (int(value) for value in options.blockage_layer.split("/"))
    blockage = layout.find_layer(layer, datatype)
    if blockage is not None:
        marker = top.shapes(blockage)
        inside = [shape for shape in marker.each() if shape.bbox().inside(die_box)]
        if len(inside) != marker.size() or marker.size() > 1:
            print(f"GDS OUTLINE FAIL: layer {options.blockage_layer} holds {marker.size()} shapes, not one blockage")
            return 1
        marker.clear()

    layout.write(options.out)
    print(f"GDS OUTLINE: die {die_box.width() * dbu:.3f} x {die_box.height() * dbu:.3f} um less the keep-out "
          f"{corner_box.width() * dbu:.3f} x {corner_box.height() * dbu:.3f} um, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
