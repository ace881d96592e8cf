#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Copy an SDC without some of its commands.")
parser.add_argument("--drop", nargs="+", required=True, help="commands whose lines are left out")
parser.add_argument("source")
parser.add_argument("target")
arguments = parser.parse_args()

kept = [f"# Written by scripts/view_sdc.py from {arguments.source}, without {', '.join(arguments.drop)}."]
dropped = 0
continued = False
for line in open(arguments.source).read().splitlines():
    words = line.split()
    if continued or (words and words[0] in arguments.drop):
        continued = line.rstrip().endswith("\\")
        dropped += 1
        continue
    kept.append(line)
if not dropped:
    raise SystemExit(f"view_sdc: {arguments.source} has no {' or '.join(arguments.drop)} line")
open(arguments.target, "w").write("\n".join(kept) + "\n")
print(f"view_sdc: {dropped} lines left out of {arguments.source}")
