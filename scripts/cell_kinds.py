#!/usr/bin/env python3
import argparse
import collections
import re
import sys

STAGES = ["floorplan", "scan", "place", "cts", "grt", "route", "eco_func", "eco_shift", "final"]
# A functional ECO on the final database, where one is given, comes last.
LATER_STAGES = ["function_eco"]
STAGE_TITLES = {
    "synthesis": "synthesis",
    "floorplan": "floorplan",
    "scan": "scan stitch",
    "place": "placement",
    "cts": "clock tree and repair",
    "grt": "global route repair",
    "route": "detailed route",
    "eco_func": "ECO, function",
    "eco_shift": "ECO, scan shift",
    "final": "finish",
    "function_eco": "function ECO",
}

# KINDS
# Each cell that appears at a stage takes the first kind whose stage, name and
# master match, with the names that the flow's steps give their cells. The
# placed count leaves out the kinds marked as not placed logic.
Kind = collections.namedtuple("Kind", "name stages pattern master counted setting")
ANY = r".*"
KINDS = [
    Kind("tap and end cells", {"floorplan"}, r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_", r"TAPCELL_", False,
         "platform tap cell and distance, MACRO_ROWS_HALO_X, MACRO_ROWS_HALO_Y"),
    Kind("fill and decap", {"route", "eco_func", "eco_shift", "function_eco"}, r"FILLER_", r"(FILLER|DECAP)", False,
         "platform FILL_CELLS"),
    Kind("tie cells", {"floorplan"}, ANY, r"TIE(HI|LO)x", True, "one tie cell for each tied pin"),
    Kind("setup repair", {"floorplan"}, r"rebuffer\d+$", ANY, True, "SETUP_SLACK_MARGIN"),
    Kind("port buffers", {"place"}, r"(input|output)\d+$", ANY, True, "every port"),
    Kind("placement repair", {"place"}, r"(rebuffer|load_slew)\d+$", ANY, True,
         "GPL_TIMING_DRIVEN, library slew and load limits"),
    Kind("clock tree, own trunks and branches", {"cts"},
         r"clk_((fast|half|quarter)_trunk|(fast|half|quarter|root|ports|inputs)_balance|root_registers|fast_(ports|inputs)|shift|macro)\d*$",
         ANY, True, "CLOCK_TRUNK_CELL, CLOCK_BRANCH_CELL, CLOCK_DELAY_CELL, CLOCK_BALANCE_TOLERANCE"),
    Kind("clock tree, tree builder", {"cts"}, r"clkbuf_", ANY, True, "CLOCK_TREE_CELLS, CLOCK_MAX_SKEW"),
    Kind("scan hop buffers", {"cts"}, r"scan_hop\d*$", ANY, True, "SCAN_HOP_LENGTH, SCAN_HOP_CELL"),
    Kind("setup repair", {"cts", "grt"}, r"(rebuffer|load_slew)\d+$", ANY, True, "SETUP_SLACK_MARGIN"),
    Kind("setup repair, rebuilt logic", {"cts", "grt"}, r"remap\d+$", ANY, True, "SETUP_SLACK_MARGIN"),
    Kind("hold repair", {"floorplan", "cts", "grt"}, r"hold\d+$", ANY, True,
         "HOLD_SLACK_MARGIN, memory clock pins, MACRO_CLOCK_LEVELS, chains ordered by clock leaf"),
    Kind("ECO setup and slew repair", {"eco_func", "eco_shift"}, r"(rebuffer|remap|load_slew)\d+$", ANY, True,
         "ECO setup margin"),
    Kind("ECO hold repair", {"eco_func", "eco_shift"}, r"hold\d+$", ANY, True, "ECO hold margin, memory clock pins"),
    Kind("function ECO, invalidate all", {"function_eco"}, r"(eco_\w+|u_parser\.invalidate_all_command\$_DFF_P_)$", ANY, True,
         "the netlist change of the function ECO"),
]
MACRO = re.compile(r"fake(ram|regfile)")

# HOLD ENDPOINTS
HOLD = re.compile(r"hold\d+$")
PASSES = {"cts": "flow repair", "grt": "flow repair", "eco_func": "ECO function", "eco_shift": "ECO shift"}
PASS_COLUMNS = ["flow repair", "ECO function", "ECO shift"]
ENDPOINT = re.compile(r"SDF|DFF|ICG|fake")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
UNIT_TITLES = {"fir": "FIR", "error": "error", "tap_out": "tap output", "sequencer": "sequencer",
               "update": "tap update", "parser": "parser", "replay": "replay", "capture": "capture",
               "store": "tap store", "clocks": "clocks"}

# SETTINGS
CONFIG_NAMES = [
    "SETUP_SLACK_MARGIN", "HOLD_SLACK_MARGIN", "GPL_TIMING_DRIVEN", "PLACE_DENSITY",
    "CLOCK_TREE_CELLS", "CLOCK_MAX_SKEW", "CLOCK_TRUNK_CELL", "CLOCK_BRANCH_CELL", "CLOCK_DELAY_CELL",
    "CLOCK_BALANCE_TOLERANCE", "MACRO_CLOCK_LEVELS", "MACRO_READ_CLOCK_LEVELS", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "SCAN_CHAINS", "SCAN_HOP_LENGTH",
]


UNITS = {"SETUP_SLACK_MARGIN": " ps", "HOLD_SLACK_MARGIN": " ps", "CLOCK_MAX_SKEW": " ps",
         "CLOCK_BALANCE_TOLERANCE": " ps", "MACRO_ROWS_HALO_X": " um", "MACRO_ROWS_HALO_Y": " um", "SCAN_HOP_LENGTH": " um"}


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(str(error))


def read_netlist(path):
    cells = {}
    for match in re.finditer(r"^\s+([A-Za-z]\w*)\s+(\S+)\s*\(", read_text(path), re.MULTILINE):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            cells[match.group(2).replace("\\", "")] = match.group(1)
    if not cells:
        raise Failure(f"no cell in {path}")
    return cells


def read_def(path):
    text = read_text(path)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise Failure(f"no COMPONENTS section in {path}")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(2), re.MULTILINE):
        cells[match.group(1).replace("\\", "")] = match.group(2)
    if len(cells) != int(section.group(1)):
        raise Failure(f"{path} declares {section.group(1)} components and holds {len(cells)}")
    return cells


class Netlist:
    def __init__(self, path, masters):
        text = read_text(path)
        self.masters = masters

        # PORTS
        section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
        if not section:
            raise Failure(f"no PINS section in {path}")
        self.ports = {}
        for entry in re.split(r"^[ \t]*- ", section.group(2), flags=re.MULTILINE)[1:]:
            direction = re.search(r"\+ DIRECTION (\w+)", entry)
            if not direction:
                raise Failure(f"port {entry.split()[0]} of {path} has no direction")
            self.ports[entry.split()[0].replace("\\", "")] = direction.group(1)
        if len(self.ports) != int(section.group(1)):
            raise Failure(f"{path} declares {section.group(1)} pins and holds {len(self.ports)}")

        # NETS
        # A net's connections can run over several lines before its USE and
        # routing, which never begin a line with a dash.
        section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
        if not section:
            raise Failure(f"no NETS section in {path}")
        self.net_pins = {}
        self.cell_pins = collections.defaultdict(list)
        entry = re.compile(r"^[ \t]*- (\S+)((?:\s*\([^()]*\))*)", re.MULTILINE)
        for match in entry.finditer(section.group(2)):
            net = match.group(1)
            pins = []
            for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)[^()]*\)", match.group(2)):
                cell, pin = cell.replace("\\", ""), pin.replace("\\", "")
                if cell == "*":
                    continue
                if cell != "PIN" and cell not in masters:
                    raise Failure(f"net {net} of {path} connects {cell}, which is not a component")
                if cell == "PIN" and pin not in self.ports:
                    raise Failure(f"net {net} of {path} connects port {pin}, which is not a pin")
                pins.append((cell, pin))
                if cell != "PIN":
                    self.cell_pins[cell].append((pin, net))
            self.net_pins[net] = pins
        if len(self.net_pins) != int(section.group(1)):
            raise Failure(f"{path} declares {section.group(1)} nets and holds {len(self.net_pins)}")

    def drives(self, cell, pin):
        if cell == "PIN":
            return self.ports[pin] == "INPUT"
        if self.masters[cell].startswith("fake"):
            return pin.startswith("rd_out")
        return pin in OUTPUT_PINS

    def outputs(self, cell):
        return [net for pin, net in self.cell_pins[cell] if self.drives(cell, pin)]

    def inputs(self, cell):
        return [net for pin, net in self.cell_pins[cell] if not self.drives(cell, pin)]

    def endpoint(self, cell):
        # Breadth first, so the nearest register, macro or port wins. Endpoints
        # equally near go by the order of the pins in the DEF.
        seen = set()
        nets = self.outputs(cell)
        while nets:
            following = []
            for net in nets:
                if net in seen:
                    continue
                seen.add(net)
                for sink, pin in self.net_pins[net]:
                    if self.drives(sink, pin):
                        continue
                    if sink == "PIN":
                        if self.ports[pin] == "OUTPUT":
                            return sink, pin
                    elif ENDPOINT.match(self.masters[sink]):
                        return sink, pin
                    else:
                        following.extend(self.outputs(sink))
            nets = following
        return None

    def from_port(self, cell, pin):
        net = next(net for name, net in self.cell_pins[cell] if name == pin)
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = [(name, port) for name, port in self.net_pins[net] if self.drives(name, port)]
            if len(drivers) != 1:
                return False
            driver = drivers[0][0]
            if driver == "PIN":
                return True
            if not (BUFFER.match(self.masters[driver]) or HOLD.match(driver)):
                return False
            inputs = self.inputs(driver)
            if len(inputs) != 1:
                return False
            net = inputs[0]
        return False


def unit_title(cell):
    unit = cell.split(".")[0]
    if unit.startswith("u_"):
        unit = unit[2:]
    return UNIT_TITLES.get(unit, unit)


def endpoint_class(netlist, cell, pin):
    if cell == "PIN":
        return "output port"
    master = netlist.masters[cell]
    if master == "fakeram7_64x256":
        return "tap-store macro input"
    if master == "fakeregfile_128x64":
        return "buffer macro input"
    if master.startswith("ICG"):
        return "clock gate enable"
    if master.startswith(("SDF", "DFF")):
        if pin == "SI":
            return f"scan input, {unit_title(cell)}"
        if pin == "SE":
            return "scan enable"
        if pin == "D":
            if cell.startswith("u_capture.") and netlist.from_port(cell, pin):
                return "capture port register D"
            return f"other D, {unit_title(cell)}"
    return "other"


def config_value(config, name, path):
    match = re.search(rf"^export {name}\s*\??=\s*((?:.*\\\n)*.*)$", config, re.MULTILINE)
    if not match:
        raise Failure(f"{name} is not set in {path}")
    return " ".join(match.group(1).replace("\\\n", " ").split())


def read_settings(config_path, eco_path):
    config = read_text(config_path)
    settings = {name: config_value(config, name, config_path) for name in CONFIG_NAMES}
    eco = read_text(eco_path)
    for name in ("setup_margin", "hold_margin"):
        match = re.search(rf"^set {name} (\S+)", eco, re.MULTILINE)
        if not match:
            raise Failure(f"{name} is not set in {eco_path}")
        settings[f"ECO {name}"] = match.group(1)

    # The ECO names the memory margin it adds, so take whichever one that is.
    uncertainty = re.search(r"set_clock_uncertainty -hold \[expr \{ (\d+) \+ \$::env\((MEMORY_HOLD_MARGIN\w*)\)", eco)
    if not uncertainty:
        raise Failure(f"no hold uncertainty on the memory clock pins in {eco_path}")
    margin = config_value(config, uncertainty.group(2), config_path)
    settings["memory"] = int(uncertainty.group(1)) + int(margin)
    return settings


def describe(kind, settings):
    text = kind.setting
    text = text.replace("ECO setup margin", f"ECO setup margin {settings['ECO setup_margin']} ps")
    text = text.replace("ECO hold margin", f"ECO hold margin {settings['ECO hold_margin']} ps")
    text = text.replace("memory clock pins", f"{settings['memory']} ps hold uncertainty at the memory clock pins")
    for name in CONFIG_NAMES:
        text = re.sub(rf"\b{name}\b", f"{name} = {settings[name]}{UNITS.get(name, '')}", text)
    return text


def classify(stage, name, master):
    if MACRO.match(master):
        return "macros"
    for kind in KINDS:
        if stage in kind.stages and re.match(kind.pattern, name) and re.match(kind.master, master):
            return kind.name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", action="append", default=[], metavar="STAGE=DEF")
    parser.add_argument("--config", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    try:
        paths = dict(item.split("=", 1) for item in args.stage)
        missing = [stage for stage in STAGES if stage not in paths]
        if missing:
            raise Failure(f"no database given for {', '.join(missing)}")
        unknown_stages = [stage for stage in paths if stage not in STAGES + LATER_STAGES]
        if unknown_stages:
            raise Failure(f"no such stage: {', '.join(unknown_stages)}")
        stages = STAGES + [stage for stage in LATER_STAGES if stage in paths]
        settings = read_settings(args.config, args.eco)

        # ORIGIN OF EVERY CELL
        previous = read_netlist(args.netlist)
        origin = {name: "macros" if MACRO.match(master) else "synthesized" for name, master in previous.items()}
        synthesized = sum(1 for kind in origin.values() if kind == "synthesized")
        added_at = {}
        rows = []
        unknown = []
        swapped = 0
        for stage in stages:
            cells = read_def(paths[stage])
            added = collections.Counter()
            removed = collections.Counter()
            resized = 0
            for name, master in cells.items():
                if name not in previous:
                    kind = classify(stage, name, master)
                    if kind is None:
                        unknown.append(f"{stage} {name} ({master})")
                        continue
                    origin[name] = kind
                    added_at[name] = stage
                    added[kind] += 1
                elif previous[name] != master:
                    if previous[name].startswith("DFF") and master.startswith("SDF"):
                        swapped += 1
                    else:
                        resized += 1
            for name in previous:
                if name not in cells:
                    # a cell of no kind is failed below, wherever it went
                    removed[origin.pop(name, "no kind")] += 1
            rows.append((stage, added, removed, resized))
            previous = cells
        final_cells = cells
        if unknown:
            for line in unknown[:10]:
                print(f"CELL KINDS FAIL: {line} matches no kind")
            raise Failure(f"{len(unknown)} cells match no kind")
    except Failure as error:
        print(f"CELL KINDS FAIL: {error}")
        return 1

    counted = {kind.name for kind in KINDS if kind.counted} | {"synthesized"}
    final = collections.Counter(origin.values())
    placed = sum(count for kind, count in final.items() if kind in counted)

    # CELLS ADDED AND REMOVED BY STAGE
    print("Cells added and removed at each stage. Placed cells are every standard cell of the database")
    print("but tap and end cells, fill and decap cells, and the macros.\n")
    line = "{:<22} {:<40} {:>9}  {}"
    print(line.format("stage", "kind", "cells", "driven by"))
    print(line.format("synthesis", "synthesized cells", f"{synthesized:,}", ""))
    total = synthesized
    for stage, added, removed, resized in rows:
        title = STAGE_TITLES[stage]
        added_before = sum(added.values())
        for kind in KINDS:
            if kind.name not in added or stage not in kind.stages:
                continue
            count = added.pop(kind.name)
            if kind.counted:
                total += count
                print(line.format(title, kind.name, f"+{count:,}", describe(kind, settings)))
            else:
                print(line.format(title, f"{kind.name} (not counted)", f"(+{count:,})", describe(kind, settings)))
        for kind, count in sorted(removed.items()):
            if kind in counted:
                total -= count
                print(line.format(title, f"removed ({kind})", f"-{count:,}", ""))
            else:
                print(line.format(title, f"removed ({kind}, not counted)", f"(-{count:,})", ""))
        if stage == "floorplan":
            print(line.format(title, "scan flops (swapped, none added)", f"{swapped:,}",
                              f"SCAN_CHAINS = {settings['SCAN_CHAINS']}, rising-edge flops first, so no lockup"))
        if resized:
            print(line.format(title, "resized (none added)", f"{resized:,}", ""))
        if not (added_before or removed or resized):
            print(line.format(title, "nothing added or removed", "0", ""))
    print(line.format("final database", "placed cells", f"{total:,}", ""))
    print()

    # FINAL DATABASE BY KIND
    print(line.format("", "final database by kind", "cells", ""))
    kinds = ["synthesized"] + list(dict.fromkeys(kind.name for kind in KINDS if kind.counted))
    for kind in kinds:
        print(line.format("", kind, f"{final[kind]:,}", ""))
    print(line.format("", "placed cells", f"{placed:,}", ""))
    for kind in ("tap and end cells", "fill and decap", "macros"):
        print(line.format("", f"{kind} (not counted)", f"{final[kind]:,}", ""))

    if placed != total:
        print(f"CELL KINDS FAIL: the stages add up to {total:,} placed cells and the final database holds {placed:,}")
        return 1

    # HOLD CELLS BY ENDPOINT
    try:
        netlist = Netlist(paths[stages[-1]], final_cells)
        hold = collections.Counter()
        dangling = []
        for name, master in sorted(final_cells.items()):
            if not HOLD.match(name):
                continue
            if added_at.get(name) not in PASSES:
                raise Failure(f"{name} ({master}) was not added by a hold repair pass")
            reached = netlist.endpoint(name)
            if reached is None:
                dangling.append(f"{name} ({master})")
                continue
            hold[endpoint_class(netlist, *reached), PASSES[added_at[name]]] += 1
        if dangling:
            for line in dangling[:10]:
                print(f"CELL KINDS FAIL: hold cell {line} reaches no register, macro or output port")
            raise Failure(f"{len(dangling)} hold cells have no endpoint")
    except Failure as error:
        print(f"CELL KINDS FAIL: {error}")
        return 1

    print()
    print("Hold repair cells by endpoint class and pass\n")
    line = "{:<40} {:>14} {:>14} {:>14} {:>9}"
    print(line.format("endpoint class", *PASS_COLUMNS, "total"))
    for label in sorted({label for label, _ in hold}):
        counts = [hold[label, column] for column in PASS_COLUMNS]
        print(line.format(label, *(f"{count:,}" for count in counts), f"{sum(counts):,}"))
    counts = [sum(count for (_, column), count in hold.items() if column == passed) for passed in PASS_COLUMNS]
    print(line.format("total", *(f"{count:,}" for count in counts), f"{sum(counts):,}"))
    print()

    expected = final["hold repair"] + final["ECO hold repair"]
    if sum(counts) != expected:
        print(f"CELL KINDS FAIL: {sum(counts):,} hold cells are classed and the final database holds {expected:,}")
        return 1
    print(f"CELL KINDS PASS: every cell has a kind, {placed:,} placed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
