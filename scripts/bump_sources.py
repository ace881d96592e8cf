#!/usr/bin/env python3
import re
import sys

# Writes the top's supply feed points for the sign-off IR check: the chip's
# 16 um bump pads sit on a 50 um pitch for each rail, VSS offset by half a
# pitch in both directions from VDD, and each pad feeds the M9 strap segments
# of its own rail that lie under it, at three points along each segment.
PAD = 16.0
PITCH = 50.0
def_file, out_file = sys.argv[1], sys.argv[2]
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

straps = {}
for net in ("VDD", "VSS"):
    body = special[special.index(f"- {net} "):]
    body = body[:body.index(";\n")]
    straps[net] = sorted({int(x) / units for x, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", body) if x == x1})

lines = ["# Made by scripts/bump_sources.py from the routed top's DEF; do not edit.", "[power.sources]"]
for net, offset in (("VDD", PITCH / 2), ("VSS", PITCH)):
    points = []
    y = offset
    while y + PAD / 2 <= die[3]:
        x = offset
        while x + PAD / 2 <= die[2]:
            for strap in straps[net]:
                if abs(strap - x) <= PAD / 2:
                    for step in (-PAD / 2 + 1, 0.0, PAD / 2 - 1):
                        points.append(f'["M9", {strap:.3f}, {y + step:.3f}]')
            x += PITCH
        y += PITCH
    lines.append(f"{net} = [" + ", ".join(points) + "]")
    print(f"bump sources: {net} {len(points)} points on {len(straps[net])} straps")
open(out_file, "w").write("\n".join(lines) + "\n")
