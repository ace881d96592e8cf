#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_capture import load_config  # noqa: E402
from unit_cells import OTHER, UNITS, instances, unit_of  # noqa: E402

FLOP = re.compile(r"(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
CLOCK_PINS = {"CLK", "clk", "GCLK"}


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: {path} has an unknown header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows.append((fields[0], fields[1], *(float(value) * 1000.0 for value in fields[2:6])))
            except (IndexError, ValueError):
                sys.exit(f"power_breakdown: {path} line {number} is not an instance row")
    if not rows:
        sys.exit(f"power_breakdown: {path} has no instance")
    return rows


# CLOCK TREE
# Buffers and inverters reached from the clock port through buffers and
# inverters alone. Each one's power is shared among the units by the
# registers and macros that it clocks, however deep.
def clock_tree(netlist, clocks):
    cells = instances(netlist)
    loads = collections.defaultdict(list)
    outputs = {}
    for master, name, pins in cells:
        for pin, net in pins:
            if pin in ("Y", "Q", "QN", "GCLK"):
                outputs[name] = net
            else:
                loads[net].append((master, name, pin))
    tree = {}
    sinks = {}

    def walk(net):
        found = collections.Counter()
        for master, name, pin in loads.get(net, []):
            if re.match(r"(BUF|INV|HB\dx)", master) and name in outputs:
                if name not in tree:
                    tree[name] = walk(outputs[name])
                found.update(tree[name])
            elif pin in CLOCK_PINS:
                sinks[name] = master
                found[name] += 1
        return found

    for clock in clocks:
        walk(clock)
    return tree, sinks


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by part and by unit.")
    parser.add_argument("--level", required=True, choices=sorted(UNITS))
    parser.add_argument("--config", required=True, help="sign-off configuration, for power.macro_mw")
    parser.add_argument("--netlist", required=True, help="the level's final netlist, for the clock tree")
    parser.add_argument("--clock", nargs="+", default=["clk"], help="clock ports of the level")
    parser.add_argument("--block-run", action="append", default=[], metavar="CELL=FOLDER",
                        help="a hardened block's own sign-off run, whose power_mw each instance adds")
    parser.add_argument("table", help="power/instances.tsv of the run")
    arguments = parser.parse_args()

    rules = UNITS[arguments.level]
    estimates = load_config(arguments.config).get("power", {}).get("macro_mw", {})
    blocks = {}
    for item in arguments.block_run:
        cell, folder = item.split("=", 1)
        with open(os.path.join(folder, "report.json")) as handle:
            blocks[cell] = json.load(handle)["figures"]["power_mw"]
    rows = read_table(arguments.table)
    tree, sinks = clock_tree(arguments.netlist, arguments.clock)

    # PARTS
    parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.Counter())
    fixed = 0.0
    block_mw = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        if name in tree:
            part = "clock tree"
        elif cell.startswith("fakeram"):
            part = "SRAMs, Liberty"
            fixed += estimates.get(cell, 0.0)
        elif cell in blocks:
            part = f"{cell}, Liberty view"
            block_mw += blocks[cell]
        elif PHYSICAL.match(cell):
            part = "fill, decap and taps"
        elif CLOCK_GATE.match(cell):
            part = "clock gates"
        elif FLOP.match(cell):
            part = "flops"
        else:
            part = "combinational"
        for index, value in enumerate((internal, switching, leakage, total)):
            parts[part][index] += value

        # BY UNIT
        if part in ("flops", "clock gates", "SRAMs, Liberty"):
            units[part][unit_of(name, rules) or OTHER] += total
        elif part == "clock tree":
            reached = tree[name]
            count = sum(reached.values())
            for sink, weight in reached.items():
                unit = "hardened blocks" if sinks[sink] in blocks else unit_of(sink, rules) or OTHER
                units[part][unit] += total * weight / count
            if not count:
                units[part]["no registers"] += total

    liberty = [sum(values[index] for values in parts.values()) for index in range(4)]
    print(f"{'part':<28}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}   (mW)")
    for part, values in sorted(parts.items(), key=lambda item: -item[1][3]):
        print(f"{part:<28}" + "".join(f"{value:10.3f}" for value in values))
    print(f"{'Liberty total':<28}" + "".join(f"{value:10.3f}" for value in liberty))
    print(f"{'fixed SRAM estimates':<28}{'':>30}{fixed:10.3f}")
    if blocks:
        print(f"{'hardened blocks, own runs':<28}{'':>30}{block_mw:10.3f}")
    print(f"{'power':<28}{'':>30}{liberty[3] + fixed + block_mw:10.3f}")
    print(f"clock tree: {len(tree)} cells, {len(sinks)} clock pins reached")

    print()
    columns = [part for part in ("flops", "clock gates", "clock tree", "SRAMs, Liberty") if units[part]]
    names = [unit for pattern, unit in rules]
    names = list(dict.fromkeys(names)) + [OTHER, "hardened blocks", "no registers"]
    print(f"{'unit':<24}" + "".join(f"{part:>16}" for part in columns) + "   (mW)")
    for unit in names:
        if any(units[part][unit] for part in columns):
            print(f"{unit:<24}" + "".join(f"{units[part][unit]:16.3f}" for part in columns))


if __name__ == "__main__":
    main()
