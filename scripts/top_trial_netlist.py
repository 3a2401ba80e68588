#!/usr/bin/env python3
import argparse
import re
import sys

# Every pin has a top port of its own per instance, but clk_fast, which each
# instance takes from the PLL in its own keep-out. One driver on all eight
# clock pins delays them far beyond the block's budgets.
SHARED = set()
PLL_DRIVEN = "clk_fast"


def read_pins(path, macro):
    pins = {}
    inside = False
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            pins[pin] = {"direction": words[1].lower()}
        elif words[0] == "USE" and pin in pins:
            pins[pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    ports = {}
    for name, entry in pins.items():
        if entry.get("use", "SIGNAL") != "SIGNAL":
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        port = ports.setdefault(base, {"direction": entry["direction"], "width": 0})
        if index is not None:
            port["width"] = max(port["width"], index + 1)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--instances", type=int, default=8)
    parser.add_argument("--pll", required=True, metavar="CELL:PIN", help="the PLL placeholder and its clock output")
    parser.add_argument("--swap-clock", action="store_true",
                        help="drive each clk_fast from the next instance's PLL, for the bad case")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    pll_cell, pll_pin = options.pll.split(":")

    ports = read_pins(options.lef, "dogfish_beq")
    if not ports:
        print(f"TOP TRIAL FAIL: no signal pins of dogfish_beq in {options.lef}")
        return 1

    declarations = []
    names = []
    if PLL_DRIVEN not in ports or ports[PLL_DRIVEN]["direction"] != "input":
        print(f"TOP TRIAL FAIL: dogfish_beq has no input {PLL_DRIVEN}")
        return 1
    for base, port in sorted(ports.items()):
        if base == PLL_DRIVEN:
            continue
        width = f"[{port['width'] - 1}:0] " if port["width"] else ""
        copies = [base] if base in SHARED else [f"{base}_{index}" for index in range(options.instances)]
        for name in copies:
            declarations.append(f"  {port['direction']} {width}{name};")
            names.append(name)

    wires = [f"  wire pll_clk_{index};" for index in range(options.instances)]
    lines = ["module top_trial (", "  " + ",\n  ".join(names), ");"] + declarations + wires
    for index in range(options.instances):
        lines.append(f"  {pll_cell} u_pll{index} (.{pll_pin}(pll_clk_{index}));")
    for index in range(options.instances):
        source = (index + 1) % options.instances if options.swap_clock else index
        connections = []
        for base in sorted(ports):
            if base == PLL_DRIVEN:
                net = f"pll_clk_{source}"
            else:
                net = base if base in SHARED else f"{base}_{index}"
            connections.append(f".{base}({net})")
        lines.append(f"  dogfish_beq u_port{index} (" + ", ".join(connections) + ");")
    lines.append("endmodule")
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"top trial netlist: {options.instances} instances, {len(names)} ports, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
