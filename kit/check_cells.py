#!/usr/bin/env python3
import argparse
import collections
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "genvar", "specify"}


# NETLIST READERS

def verilog_counts(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        body = match.group(2).split(";", 1)[-1]
        counts = collections.Counter()
        for statement in body.split(";"):
            found = re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s*(#\s*\(.*?\)\s*)?(\\\S+\s|[A-Za-z_][\w$\[\]\.]*)\s*\(", statement, re.S)
            if found and found.group(1) not in KEYWORDS:
                counts[found.group(1)] += 1
        modules[match.group(1)] = counts
    if not modules:
        raise ValueError("no module found")

    used = {name for counts in modules.values() for name in counts}
    tops = [name for name in modules if name not in used]
    flat = {}

    def expand(name):
        if name not in flat:
            total = collections.Counter()
            for master, count in modules[name].items():
                if master in modules:
                    for leaf, leaf_count in expand(master).items():
                        total[leaf] += leaf_count * count
                else:
                    total[master] += count
            flat[name] = total
        return flat[name]

    result = collections.Counter()
    for top in tops:
        result.update(expand(top))
    return result


def def_counts(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    counts = collections.Counter()
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
        counts[match.group(1)] += 1
    return counts


# CHECK

def main():
    parser = argparse.ArgumentParser(description="Count cells off the approved list and the SLVT share.")
    parser.add_argument("--approved", default="build/kit/approved_cells.txt")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="percent of standard cells")
    parser.add_argument("design", nargs="+", help="Verilog netlist (.v) or DEF (.def)")
    arguments = parser.parse_args()

    with open(arguments.approved) as handle:
        approved = {line.strip() for line in handle if line.strip()}

    failed = False
    for path in arguments.design:
        with open(path) as handle:
            text = handle.read()
        counts = def_counts(text) if path.endswith(".def") else verilog_counts(text)

        standard = {cell: count for cell, count in counts.items() if KIT_CELL.search(cell)}
        macros = {cell: count for cell, count in counts.items() if not KIT_CELL.search(cell)}
        off_list = {cell: count for cell, count in standard.items() if cell not in approved}
        logic = {cell: count for cell, count in standard.items() if not PHYSICAL.match(cell)}
        logic_total = sum(logic.values())
        slvt = sum(count for cell, count in logic.items() if cell.endswith("_SL"))
        share = 100.0 * slvt / logic_total if logic_total else 0.0

        print(path)
        print("  standard cells   %d (%d with a function)" % (sum(standard.values()), logic_total))
        print("  off the list     %d" % sum(off_list.values()))
        for cell, count in sorted(off_list.items()):
            print("    %-32s %d" % (cell, count))
        print("  SLVT share       %.1f%% (%d cells, limit %.0f%%)" % (share, slvt, arguments.slvt_limit))
        gates = {cell: count for cell, count in standard.items() if cell.startswith("ICG")}
        print("  clock gates      %d" % sum(gates.values()))
        for cell, count in sorted(gates.items()):
            print("    %-32s %d" % (cell, count))
        for cell, count in sorted(macros.items()):
            print("  macro            %-24s %d" % (cell, count))

        if off_list or share > arguments.slvt_limit:
            failed = True
            print("  FAIL")
        else:
            print("  PASS")

    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
