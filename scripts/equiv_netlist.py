#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"\n [A-Za-z][A-Za-z0-9_]* spare_g[0-9]+_[A-Za-z0-9_]* \([^;]*\);")
SPARE_LEFT = re.compile(r"^ [A-Za-z][A-Za-z0-9_]* spare_g", re.MULTILINE)
SCAN_IN = re.compile(r"\.SI\([^)]*\)")


def main():
    parser = argparse.ArgumentParser(description="Copy of a final netlist for the register-by-register "
                                     "equivalence check")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Spare cells have no partner in the RTL. With scan_en held low the scan
    # inputs select nothing, so they are tied low rather than left as readers.
    text, spares = SPARE.subn("", text)
    text, scan_inputs = SCAN_IN.subn(".SI(1'b0)", text)
    if spares == 0 or scan_inputs == 0:
        print(f"equiv_netlist: {spares} spare cells and {scan_inputs} scan inputs found, "
              "expected some of each", file=sys.stderr)
        return 1
    if SPARE_LEFT.search(text.replace(" wire spare_g", " wire")):
        print("equiv_netlist: a spare cell is left after the removal", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"equiv_netlist: {spares} spare cells removed, {scan_inputs} scan inputs tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
