#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TOP = "dogfish_beq"
BLOCKED_LAYERS = [f"M{level}" for level in range(1, 9)]
KEEPOUT_SHARE = 0.2  # of the block's width, on a side
SUPPLY_LAYER = "M9"
CLOCK_BESIDE_KEEPOUT = 5.0  # um between clk_fast and the keep-out's west edge

# PLANNED EDGES
EDGES = {
    "clk_fast": "south", "rst_n": "south", "scan_en": "south", "scan_mode": "south",
    "scan_in": "south", "scan_out": "south",
    "clk_cap": "west", "cap_rst_n": "west", "cap_data": "west", "cap_valid": "west", "cap_start": "west",
    "mac_data": "north", "mac_valid": "north", "mac_ready": "north",
    "tap_data": "east", "tap_valid": "east",
}

# LIBERTY FIGURES
# Clock and data slew 20 ps, and the block's own output load of 5 fF.
SLEW = 20.0
LOAD = 5.0


class Problems:
    def __init__(self):
        self.count = 0

    def __call__(self, message):
        self.count += 1
        print(f"FAIL  {message}")


def bus_name(pin):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, None)


def widths(bits):
    """{port: (direction, width)} from {bit: direction}; a bus must run 0 to width-1."""
    grouped = {}
    for pin, direction in bits.items():
        name, index = bus_name(pin)
        grouped.setdefault(name, []).append((index, direction))
    ports = {}
    for name, entries in grouped.items():
        directions = {direction for _, direction in entries}
        indices = sorted(index for index, _ in entries if index is not None)
        width = len(entries)
        if indices and indices != list(range(width)):
            width = f"{width} bits not numbered from 0"
        ports[name] = ("/".join(sorted(directions)), width)
    return ports


# RTL
def read_rtl(path):
    text = open(path).read()
    header = re.search(rf"module\s+{TOP}\b.*?\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {TOP} in {path}")
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
    for direction, high, low, name in declaration.findall(header.group(0)):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports[name] = (direction, width)
    return ports


# DEF
def read_def(path):
    die = None
    blockages = []
    with open(path) as layout:
        in_blockages = False
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages and "PLACEMENT" in line:
                numbers = [float(value) / dbu for value in re.findall(r"-?\d+", line.split("RECT", 1)[1])]
                blockages.append(tuple(numbers[:4]))
    if die is None:
        raise ValueError(f"no DIEAREA in {path}")
    return die, blockages


# LEF
def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = layer = None
    section = None
    for raw in open(path):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif macro != TOP:
            continue
        elif key == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) > 1 and words[1] == pin:
            section = None
        elif key == "END" and len(words) > 1 and words[1] == TOP:
            macro = None
        elif key == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1].lower()
        elif key == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if section == "pin":
                pins[pin]["shapes"].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
    if size is None:
        raise ValueError(f"no MACRO {TOP} with a SIZE in {path}")
    return size, pins, obstructions


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\[\]\']+|[(){}:;,]')


def parse_liberty(text):
    """Groups as (kind, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                while tokens[position] != ";":
                    position += 1
                position += 1
                continue
            assert tokens[position] == "(", f"unexpected {tokens[position]} after {name}"
            position += 1
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                children.append(group(name, values))
            else:
                attributes.setdefault(name, values)
                if tokens[position] == ";":
                    position += 1
        position += 1
        return (kind, arguments, attributes, children)

    kind = tokens[0]
    assert tokens[1] == "(", "no library group"
    end = tokens.index(")")
    position = end + 2
    return group(kind, tokens[2:end])


def read_liberty(path):
    library = parse_liberty(open(path).read())
    templates = {}
    types = {}
    cell = None
    for kind, arguments, attributes, children in library[3]:
        if kind == "lu_table_template":
            templates[arguments[0]] = attributes
        elif kind == "type":
            types[arguments[0]] = int(attributes["bit_width"])
        elif kind == "cell" and arguments[0] == TOP:
            cell = (attributes, children)
    if cell is None:
        raise ValueError(f"no cell {TOP} in {path}")

    bits = {}
    buses = {}
    for kind, arguments, attributes, children in cell[1]:
        if kind == "pin":
            bits[arguments[0]] = (attributes.get("direction"), attributes, children)
        elif kind == "bus":
            name = arguments[0]
            width = types.get(attributes.get("bus_type"))
            buses[name] = width
            nested = [child for child in children if child[0] == "pin"]
            for _, pin_arguments, pin_attributes, pin_children in nested:
                direction = pin_attributes.get("direction", attributes.get("direction"))
                bits[pin_arguments[0]] = (direction, pin_attributes, pin_children)
            if not nested:
                for index in range(width or 0):
                    bits[f"{name}[{index}]"] = (attributes.get("direction"), attributes, [])
    return templates, buses, bits


def numbers(values):
    return [float(value) for value in ",".join(values).split(",") if value.strip()]


def lookup(templates, table, at):
    """Table value at {variable: value}, bilinear between the indices."""
    _, arguments, attributes, _ = table
    template = templates.get(arguments[0], {})
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            break
        index = numbers(attributes.get(f"index_{number}", template[f"index_{number}"]))
        axes.append((index, at[variable]))
    values = numbers(attributes["values"])
    if len(axes) == 1:
        axes.append(([0.0], 0.0))

    def place(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    (rows, row_value), (columns, column_value) = axes
    row_low, row_high, row_share = place(rows, row_value)
    column_low, column_high, column_share = place(columns, column_value)
    width = len(columns)

    def value(row, column):
        return values[row * width + column]

    low = value(row_low, column_low) * (1 - column_share) + value(row_low, column_high) * column_share
    high = value(row_high, column_low) * (1 - column_share) + value(row_high, column_high) * column_share
    return low * (1 - row_share) + high * row_share


def arc_figure(templates, bits, port, timing_type, tables, late, reduce):
    found = []
    for pin, (direction, attributes, children) in bits.items():
        if bus_name(pin)[0] != port:
            continue
        capacitance = float(attributes.get("capacitance", 0))
        at = {
            "input_net_transition": SLEW, "related_pin_transition": SLEW,
            "constrained_pin_transition": SLEW, "total_output_net_capacitance": LOAD + capacitance,
        }
        for kind, _, timing, groups in children:
            if kind != "timing" or timing.get("timing_type") != timing_type:
                continue
            if late is not None and ("sdf_cond" in timing) == late:
                continue
            for group in groups:
                if group[0] in tables:
                    found.append(lookup(templates, group, at))
    return reduce(found) if found else None


# CHECKS
def edge_of(box, size):
    x_min, y_min, x_max, y_max = box
    width, height = size
    if x_min <= 0:
        return "west"
    if x_max >= width:
        return "east"
    if y_min <= 0:
        return "south"
    if y_max >= height:
        return "north"
    return "inside"


def overlap(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def covered_area(boxes, area):
    """Area of the union of boxes within area, on the grid their edges make."""
    clipped = [(max(b[0], area[0]), max(b[1], area[1]), min(b[2], area[2]), min(b[3], area[3]))
               for b in boxes if overlap(b, area)]
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    ys = sorted({value for box in clipped for value in (box[1], box[3])})
    total = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in clipped):
                total += (x1 - x0) * (y1 - y0)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--pins", required=True)
    options = parser.parse_args()
    fail = Problems()

    try:
        ports = read_rtl(options.rtl)
        die, blockages = read_def(options.layout)
        size, lef_pins, obstructions = read_lef(options.lef)
        libraries = {path: read_liberty(path) for path in options.lib}
        pin_lines = [line.split() for line in open(options.pins) if line.strip() and not line.startswith("#")]
    except (OSError, ValueError, KeyError, IndexError, AssertionError) as error:
        print(f"HANDOFF CHECK FAIL: can't read the views: {error}")
        return 1
    print(f"{TOP}: {len(ports)} ports, {sum(width for _, width in ports.values())} bits in the RTL")

    # PORTS IN THE ABSTRACT
    signal_bits = {pin: entry["direction"] for pin, entry in lef_pins.items() if entry["use"] == "SIGNAL"}
    lef_ports = widths(signal_bits)
    for name, (direction, width) in ports.items():
        if name not in lef_ports:
            fail(f"lef port {name} is missing")
        elif lef_ports[name] != (direction, width):
            fail(f"lef port {name} is {lef_ports[name][0]} of width {lef_ports[name][1]}, not {direction} of {width}")
    for name in sorted(set(lef_ports) - set(ports)):
        fail(f"lef port {name} is not a port of the design")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        entry = lef_pins.get(supply)
        if entry is None or entry["use"] != use:
            fail(f"lef supply pin {supply} is missing")
        elif not entry["shapes"] or {layer for layer, _ in entry["shapes"]} != {SUPPLY_LAYER}:
            fail(f"lef supply pin {supply} is not on {SUPPLY_LAYER} alone")

    # PORTS IN THE TIMING VIEWS
    for path, (templates, buses, bits) in libraries.items():
        lib_ports = widths({pin: entry[0] for pin, entry in bits.items()})
        for name, (direction, width) in ports.items():
            if name not in lib_ports:
                fail(f"lib {path}: port {name} is missing")
            elif lib_ports[name] != (direction, width):
                fail(f"lib {path}: port {name} is {lib_ports[name][0]} of width {lib_ports[name][1]}, not {direction} of {width}")
            elif width > 1 and buses.get(name) != width:
                fail(f"lib {path}: bus {name} has a bus type of width {buses.get(name)}, not {width}")
        for name in sorted(set(lib_ports) - set(ports)):
            fail(f"lib {path}: port {name} is not a port of the design")

    # SIZE AND KEEP-OUT
    die_size = (round(die[2] - die[0], 3), round(die[3] - die[1], 3))
    if size != die_size:
        fail(f"lef size {size[0]} x {size[1]} um, die {die_size[0]} x {die_size[1]} um")
    southeast = [box for box in blockages if box[2] >= die[2] and box[1] <= die[1]]
    if not southeast:
        fail("the layout has no placement blockage in the southeast corner")
        keepout = None
    else:
        # The top's keep-out is the square on the blockage's width, which the
        # blockage holds.
        blockage = tuple(value - origin for value, origin in zip(southeast[0], die[:2] * 2))
        side = blockage[2] - blockage[0]
        keepout = (blockage[0], blockage[1], blockage[2], blockage[1] + side)
        if side < KEEPOUT_SHARE * size[0] - 0.001:
            fail(f"keep-out side {side:.3f} um is under {KEEPOUT_SHARE:g} of the width {size[0]:.3f} um")
        if blockage[3] < keepout[3] - 0.001:
            fail(f"the layout's blockage ends {blockage[3]:.3f} um high, below the keep-out's {keepout[3]:.3f} um")
        where = "({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*keepout)
        for layer, boxes in sorted(obstructions.items()):
            if any(overlap(box, keepout) for box in boxes):
                fail(f"lef keep-out {where} is obstructed on {layer}")
        for pin, entry in sorted(lef_pins.items()):
            for layer, box in entry["shapes"]:
                if overlap(box, keepout):
                    fail(f"lef pin {pin} has a shape in the keep-out on {layer}")
        # The rest of the die is obstructed where the block routes.
        west = (0.0, 0.0, keepout[0], size[1])
        north = (keepout[0], keepout[3], size[0], size[1])
        for layer in BLOCKED_LAYERS:
            boxes = obstructions.get(layer, [])
            for part in (west, north):
                missing = (part[2] - part[0]) * (part[3] - part[1]) - covered_area(boxes, part)
                if missing > 0.001:
                    fail(f"lef {layer} leaves {missing:.3f} um2 of the die outside the keep-out unobstructed")
        print(f"keep-out {keepout[2] - keepout[0]:.3f} x {keepout[3] - keepout[1]:.3f} um at {where}")

    # EDGES
    lef_edges = {}
    for pin, entry in lef_pins.items():
        if entry["use"] != "SIGNAL":
            continue
        if not entry["shapes"]:
            fail(f"lef pin {pin} has no shape")
            continue
        layer, box = entry["shapes"][0]
        edge = edge_of(box, size)
        lef_edges[pin] = (edge, layer)
        port = bus_name(pin)[0]
        planned = EDGES.get(port)
        if planned is None:
            continue
        if edge != planned:
            fail(f"pin {pin} is on the {edge} edge, planned {planned}")
            continue
        if keepout is not None:
            if edge == "south" and box[2] > keepout[0]:
                fail(f"pin {pin} stands on the keep-out's edge")
            if edge == "east" and box[1] < keepout[3]:
                fail(f"pin {pin} stands on the keep-out's edge")
            if port == "clk_fast" and keepout[0] - box[2] > CLOCK_BESIDE_KEEPOUT:
                fail(f"pin clk_fast is {keepout[0] - box[2]:.3f} um west of the keep-out, over {CLOCK_BESIDE_KEEPOUT}")
        if port.startswith("mac_") and box[0] < size[0] / 2:
            fail(f"pin {pin} is in the west half of the north edge")

    # PIN ORDER FILE
    listed = {}
    for words in pin_lines:
        if len(words) != 6:
            fail(f"pin order line '{' '.join(words)}' has not six fields")
            continue
        listed[words[0]] = (words[1], words[5])
    for pin, (edge, layer) in sorted(lef_edges.items()):
        if pin not in listed:
            fail(f"pin order file lacks {pin}")
        elif listed[pin] != (edge, layer):
            fail(f"pin order file puts {pin} on {listed[pin]}, the abstract on {(edge, layer)}")
    for pin in sorted(set(listed) - set(lef_edges)):
        fail(f"pin order file lists {pin}, which the abstract lacks")

    # FIGURES
    print(f"at {SLEW:g} ps slew and {LOAD:g} fF load, worst bit (ps):")
    print(f"{'view':28s} {'tap_data clk-q':>15s} {'min':>7s} {'mac_data setup':>15s} {'hold':>7s}")
    for path, (templates, buses, bits) in libraries.items():
        clock_to_out = arc_figure(templates, bits, "tap_data", "rising_edge", ("cell_rise", "cell_fall"), True, max)
        clock_to_out_min = arc_figure(templates, bits, "tap_data", "rising_edge", ("cell_rise", "cell_fall"), False, min)
        setup = arc_figure(templates, bits, "mac_data", "setup_rising", ("rise_constraint", "fall_constraint"), None, max)
        hold = arc_figure(templates, bits, "mac_data", "hold_rising", ("rise_constraint", "fall_constraint"), None, max)
        figures = [clock_to_out, clock_to_out_min, setup, hold]
        if None in figures:
            fail(f"lib {path}: no clock-to-output arc of tap_data or no setup or hold arc of mac_data")
            continue
        print(f"{path.split('/')[-1]:28s} {clock_to_out:15.1f} {clock_to_out_min:7.1f} {setup:15.1f} {hold:7.1f}")

    if fail.count:
        print(f"HANDOFF CHECK FAIL: {fail.count} problems")
        return 1
    print(f"HANDOFF CHECK PASS: {len(lef_edges)} pins, {len(libraries)} timing views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
