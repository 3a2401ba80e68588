#!/usr/bin/env python3
"""Join the top's wires and each instance's port nets into one SPEF.

In flat timing of the trial, a net that crosses an instance's edge is one net:
the top's wire from the top port (or to it) and the block's own wire from its
pin to its first cell. The timer takes the parasitics of such a net from the
top-level net alone, so the two networks are joined here at the pin, under
the top net's name, with the block's cells named through the instance. The
block's other nets, written to a SPEF of their own, are read with
read_spef -path for each instance.

Coupling capacitances count to ground, as the timer counts them by default.
"""

import argparse
import re
import sys


# Internal nodes of a joined net: the top's keep their numbers, the pin where
# the two wires meet takes JUNCTION, and the block's are counted on from
# BLOCK_NODES, since a SPEF node inside a net is the net's name and a number.
JUNCTION = 900000
BLOCK_NODES = 1000000


def fail(message):
    print(f"TOP TRIAL SPEF FAIL: {message}")
    sys.exit(1)


class Spef:
    """The parts of a SPEF that are needed here: units, names and nets."""

    def __init__(self, path):
        self.path = path
        self.names = {}
        self.units = {}
        self.nets = {}
        self.divider = "/"
        self.delimiter = ":"
        try:
            lines = open(path).read().split("\n")
        except OSError as error:
            fail(f"{path} can't be read: {error}")
        section = None
        net = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                self.units[key] = (float(words[1]), words[2])
            elif key == "*DIVIDER":
                self.divider = words[1]
            elif key == "*DELIMITER":
                self.delimiter = words[1]
            elif key == "*NAME_MAP":
                section = "map"
            elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "ports"
            elif key == "*D_NET":
                net = {"name": self.name(words[1]), "conn": [], "cap": [], "res": []}
                self.nets[net["name"]] = net
                section = None
            elif key in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    fail(f"{path} line {number}: {key} outside a net")
                section = key[1:].lower()
            elif key == "*END":
                net = None
                section = None
            elif key == "*R_NET" or key == "*INDUCTION":
                fail(f"{path} line {number}: {key} is not read here")
            elif section == "map" and re.fullmatch(r"\*\d+", key):
                self.names[key] = words[1]
            elif section == "ports" or key.startswith("*") and section is None:
                continue
            elif section == "conn" and key in ("*P", "*I"):
                net["conn"].append((key, self.node(words[1]), words[2]))
            elif section == "cap" and len(words) == 3:
                net["cap"].append((self.node(words[1]), None, float(words[2])))
            elif section == "cap" and len(words) == 4:
                net["cap"].append((self.node(words[1]), self.node(words[2]), float(words[3])))
            elif section == "res" and len(words) == 4:
                net["res"].append((self.node(words[1]), self.node(words[2]), float(words[3])))
            elif section == "conn" and key == "*N":
                continue
            else:
                fail(f"{path} line {number}: unparsed: {line.strip()}")
        if not self.nets:
            fail(f"{path} holds no net")

    def name(self, text):
        return self.names.get(text, text)

    def node(self, text):
        """A node as (owner, rest): a mapped name before the delimiter is resolved."""
        if self.delimiter in text:
            owner, rest = text.rsplit(self.delimiter, 1)
            return (self.name(owner), rest)
        return (self.name(text), None)


def scale(first, second):
    """Factor from the second file's unit to the first's."""
    value_a, unit_a = first
    value_b, unit_b = second
    prefix = {"F": 1e-15, "P": 1e-12, "N": 1e-9, "U": 1e-6, "M": 1e-3, "K": 1e3}
    def base(value, unit):
        unit = unit.upper()
        if unit in ("OHM", "HENRY", "NS", "PS", "PF", "FF"):
            pass
        return value * {"NS": 1e-9, "PS": 1e-12, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3,
                        "HENRY": 1.0}.get(unit, prefix.get(unit[0], 1.0))
    return base(value_b, unit_b) / base(value_a, unit_a)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="SPEF of the top's wires")
    parser.add_argument("--block", required=True, help="SPEF of the routed block")
    parser.add_argument("--instances", required=True, help="instance names, comma separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--inner-out", required=True,
                        help="the block's SPEF without its port nets, for read_spef -path")
    parser.add_argument("--leave-out", default="",
                        help="instance whose port wires stay out, for the bad case")
    options = parser.parse_args()

    top = Spef(options.top)
    block = Spef(options.block)
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in top.units or key not in block.units:
            fail(f"{key} missing")
    cap_scale = scale(top.units["*C_UNIT"], block.units["*C_UNIT"])
    res_scale = scale(top.units["*R_UNIT"], block.units["*R_UNIT"])
    instances = [name for name in options.instances.split(",") if name]
    sep = top.delimiter
    div = top.divider

    # The block's port nets: those with a *P node.
    ports = {}
    for net in block.nets.values():
        for kind, (owner, rest), _ in net["conn"]:
            if kind == "*P" and rest is None:
                ports[owner] = net
    if not ports:
        fail(f"{options.block} has no port net")

    # The block's own nets without those on a port: the router's timer reads a
    # net that leaves the instance by a port under -path only with a
    # hierarchical link, and these nets come joined to the top's wires.
    port_names = {net["name"] for net in ports.values()}
    with open(options.block) as source, open(options.inner_out, "w") as inner_out:
        skipping = False
        for line in source:
            if line.startswith("*D_NET "):
                skipping = block.name(line.split()[1]) in port_names
            if not skipping:
                inner_out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False

    joined = 0
    unwired = set()
    lines = [
        '*SPEF "ieee 1481-1999"', '*DESIGN "top_trial"', '*DATE ""', '*VENDOR ""',
        '*PROGRAM "scripts/top_trial_spef.py"', '*VERSION "1"',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', f"*DIVIDER {div}", f"*DELIMITER {sep}",
        "*BUS_DELIMITER []",
        "*T_UNIT {} {}".format(*top.units.get("*T_UNIT", (1, "NS"))),
        "*C_UNIT {} {}".format(*top.units["*C_UNIT"]), "*R_UNIT {} {}".format(*top.units["*R_UNIT"]),
        "*L_UNIT 1 HENRY", "",
    ]
    for name, net in sorted(top.nets.items()):
        # The instance pins on this top net.
        pins = [(owner, rest) for kind, (owner, rest), _ in net["conn"]
                if kind == "*I" and owner in instances]
        if not pins:
            continue
        conn = []
        caps = []
        ress = []

        def top_node(node):
            owner, rest = node
            if rest is None:
                return owner
            if owner in instances:
                return f"{name}{sep}{JUNCTION}"
            if owner == name:
                return f"{name}{sep}{rest}"
            return f"{owner}{sep}{rest}"

        for kind, node, direction in net["conn"]:
            owner, rest = node
            if kind == "*P":
                conn.append(f"*P {owner} {direction}")
            elif owner not in instances:
                conn.append(f"*I {owner}{sep}{rest} {direction}")
        top_members = {node for _, node, _ in net["conn"]}
        for first, second, value in net["cap"]:
            node = first
            if second is not None and not (first[0] == name or first in top_members):
                node = second
            caps.append((top_node(node), value))
        for first, second, value in net["res"]:
            ress.append((top_node(first), top_node(second), value))
        for owner, pin in pins:
            if owner == options.leave_out:
                continue
            inner = ports.get(pin)
            if inner is None:
                # A pin that no cell reads has no wire in the block.
                unwired.add(pin)
                continue
            junction = f"{name}{sep}{JUNCTION}"

            def block_node(node, owner=owner, pin=pin, inner=inner, junction=junction):
                node_owner, rest = node
                if rest is None:
                    if node_owner == pin:
                        return junction
                    fail(f"{pin}: port node {node_owner} of another net")
                if node_owner == inner["name"]:
                    if not rest.isdigit():
                        fail(f"{pin}: internal node {rest} is not a number")
                    return f"{name}{sep}{BLOCK_NODES + int(rest)}"
                return f"{owner}{div}{node_owner}{sep}{rest}"

            for kind, node, direction in inner["conn"]:
                if kind == "*I":
                    conn.append(f"*I {block_node(node)} {direction}")
            members = {node for kind, node, _ in inner["conn"] if kind == "*I"}

            def ours(node, inner=inner, pin=pin, members=members):
                return node[0] == inner["name"] or node == (pin, None) or node in members

            for first, second, value in inner["cap"]:
                # A coupling capacitance may name this net's node second.
                node = first if second is None or ours(first) else second
                if not ours(node):
                    fail(f"{pin}: capacitance between {first} and {second}, neither on the net")
                caps.append((block_node(node), value * cap_scale))
            for first, second, value in inner["res"]:
                ress.append((block_node(first), block_node(second), value * res_scale))
            joined += 1
        total = sum(value for _, value in caps)
        lines.append(f"*D_NET {name} {total:.6g}")
        lines.append("*CONN")
        lines.extend(conn)
        lines.append("*CAP")
        lines.extend(f"{index} {node} {value:.6g}" for index, (node, value) in enumerate(caps, 1))
        lines.append("*RES")
        lines.extend(f"{index} {a} {b} {value:.6g}" for index, (a, b, value) in enumerate(ress, 1))
        lines.append("*END")
        lines.append("")
    if not joined:
        fail(f"no net of {options.top} reaches an instance of {options.instances}")
    with open(options.out, "w") as out:
        out.write("\n".join(lines))
    print(f"top trial SPEF: {joined} instance pins joined to the top's wires, written to {options.out}")
    if unwired:
        print(f"top trial SPEF: no wire in the block on {len(unwired)} pins: {', '.join(sorted(unwired))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
