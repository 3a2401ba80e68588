import argparse
import pathlib
import re
import sys

CELL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("R", "L", "SL")
ROOT = pathlib.Path(__file__).resolve().parent.parent


def read_chains(path):
    registers = {}
    outputs = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: expected chain, position, register, invert and clock")
        chain, position, name, invert = int(fields[0]), int(fields[1]), fields[2], int(fields[3])
        if name.startswith("scan_out["):
            outputs[chain] = (position, invert)
        else:
            registers.setdefault(chain, []).append((position, name, invert))
    chains = sorted(set(registers) | set(outputs))
    if chains != list(range(len(chains))) or not chains:
        sys.exit(f"{path}: chains must be numbered from 0 without gaps")
    for chain in chains:
        if chain not in outputs:
            sys.exit(f"{path}: chain {chain} has no scan_out line")
        positions = [position for position, _, _ in registers.get(chain, [])]
        if positions != list(range(outputs[chain][0])):
            sys.exit(f"{path}: positions of chain {chain} do not run from 0 to {outputs[chain][0] - 1}")
    return chains, registers, outputs


def write_include(path, chains, registers, outputs):
    lengths = ", ".join(str(outputs[chain][0]) for chain in chains)
    inverts = ", ".join(f"1'b{outputs[chain][1]}" for chain in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit OUT_INVERT [CHAINS] = '{{{inverts}}};",
        f"localparam int LONGEST = {max(outputs[chain][0] for chain in chains)};",
        f"localparam int REGISTERS = {sum(len(registers.get(chain, [])) for chain in chains)};",
        "",
        "task automatic check_registers(input int shifts);",
    ]
    for chain in chains:
        for position, name, invert in registers.get(chain, []):
            lines.append(f"  check_register({chain}, {position}, 1'b{invert}, dut.\\{name} .QN, shifts,"
                         f" \"{name}\");")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def write_cells(folder, models):
    """Kit models under each threshold's cell names, with the shared primitives once."""
    folder.mkdir(parents=True, exist_ok=True)
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.M | re.S)
    written = []
    primitives = {}
    for group in CELL_FILES:
        source = next(pathlib.Path(models).glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        text = source.read_text()
        for block in primitive.findall(text):
            primitives.setdefault(block.split()[1], block)
        body = primitive.sub("", text)
        for threshold in THRESHOLDS:
            target = folder / f"{group}_{threshold}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", body))
            written.append(target)
    if not primitives:
        sys.exit(f"{models}: no primitive definitions found")
    target = folder / "primitives.v"
    target.write_text("".join(primitives.values()))
    return [target] + written


def select_data(netlist, register, target):
    """A copy of the netlist in which one register's scan enable is tied low."""
    text = netlist.read_text()
    instance = re.compile(r"(\s\\" + re.escape(register) + r"\s+\(.*?\.SE\()[^)]*(\))", re.S)
    text, count = instance.subn(lambda match: match.group(1) + "1'b0" + match.group(2), text, count=1)
    if count != 1:
        sys.exit(f"{register}: no scan enable found in {netlist}")
    target.write_text(text)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="the kit's stdcell Verilog folder")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--swap", metavar="CHAIN:POSITION",
                        help="swap the names of this register and the next, for a list that must fail")
    parser.add_argument("--select-data", metavar="REGISTER",
                        help="hold this register's scan enable low, so that it takes D, for a run that must fail")
    args = parser.parse_args()

    chains, registers, outputs = read_chains(args.chains)
    if not pathlib.Path(args.netlist).is_file():
        sys.exit(f"{args.netlist}: no netlist")
    if args.swap:
        chain, position = (int(field) for field in args.swap.split(":"))
        line = registers[chain]
        (_, first, first_invert), (_, second, second_invert) = line[position], line[position + 1]
        line[position] = (position, second, first_invert)
        line[position + 1] = (position + 1, first, second_invert)
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    if args.select_data and not any(name == args.select_data for line in registers.values() for _, name, _ in line):
        sys.exit(f"{args.select_data}: not on any chain")
    write_include(args.out / "scan_chains.svh", chains, registers, outputs)
    cells = write_cells(args.out / "cells", args.models)
    memories = sorted((ROOT / "sim").glob("*.sv"))
    netlist = pathlib.Path(args.netlist).resolve()
    if args.select_data:
        netlist = select_data(netlist, args.select_data, args.out / "netlist.v")
    files = [*cells, *memories, netlist, ROOT / "tb" / "beq_scan_tb.sv"]
    (args.out / "files.f").write_text(f"+incdir+{args.out.resolve()}\n" + "".join(f"{f}\n" for f in files))
    print(f"{len(chains)} chains, {sum(len(r) for r in registers.values())} registers from {args.chains}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
