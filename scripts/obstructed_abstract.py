#!/usr/bin/env python3
"""Copy an abstract with its keep-out obstructed on every layer, as release
1.3's abstract was, for the top trial's bad case."""

import sys

LAYERS = [f"M{level}" for level in range(1, 10)] + ["Pad"]


def main():
    if len(sys.argv) != 4:
        print("usage: obstructed_abstract.py LEF 'X0 Y0 X1 Y1' OUT", file=sys.stderr)
        return 2
    text = open(sys.argv[1]).read()
    keepout = " ".join(sys.argv[2].split())
    marker = "\n  END\nEND dogfish_beq\n"
    if text.count(marker) != 1:
        print(f"OBSTRUCTED ABSTRACT FAIL: no end of the obstructions in {sys.argv[1]}")
        return 1
    rows = "".join(f"\n    LAYER {layer} ;\n      RECT {keepout} ;" for layer in LAYERS)
    with open(sys.argv[3], "w") as out:
        out.write(text.replace(marker, rows + marker))
    return 0


if __name__ == "__main__":
    sys.exit(main())
