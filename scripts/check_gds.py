#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import klayout.db as db

GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

parser = argparse.ArgumentParser(description="Check a merged GDS against its DEF.")
parser.add_argument("--cell", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--black-box", dest="black_boxes", action="append", default=[], help="a cell that may stay empty; may repeat")
parser.add_argument("gds")
arguments = parser.parse_args()

text = open(arguments.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
masters = {}
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M):
    masters[master] = masters.get(master, 0) + 1
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
keepouts = re.findall(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)) if blockages else []

failures = []
layout = db.Layout()
layout.read(arguments.gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != arguments.cell:
    print(f"FAIL top cells {[cell.name for cell in tops]}, expected {arguments.cell}")
    sys.exit(1)
top = tops[0]

# OUTLINE
box = top.dbbox()
inside = box.left >= die[0] - 1e-3 and box.bottom >= die[1] - 1e-3 and box.right <= die[2] + 1e-3 and box.top <= die[3] + 1e-3
if not inside:
    failures.append(f"bounding box {box} leaves the die {die}")
if box.width() < 0.99 * (die[2] - die[0]) or box.height() < 0.99 * (die[3] - die[1]):
    failures.append(f"bounding box {box} covers less than 99% of the die {die} in width or height")

# BLOCKS AND CELLS
children = {}
for instance in top.each_inst():
    children[instance.cell.name] = children.get(instance.cell.name, 0) + 1
blocks = [name for name in masters if not re.search(r"_ASAP7_75t_", name)]
for name in blocks:
    if children.get(name, 0) != masters[name]:
        failures.append(f"{name}: {children.get(name, 0)} instances in the GDS, {masters[name]} in the DEF")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.black_boxes)]
if unexpected:
    failures.append(f"empty cells: {' '.join(unexpected)}")
missing = [name for name in masters if layout.cell(name) is None]
if missing:
    failures.append(f"cells of the DEF not in the GDS: {' '.join(sorted(missing)[:10])}")

# KEEP-OUT
for layer, x0, y0, x1, y1 in keepouts:
    region = db.Box(*(round(int(value) / units / layout.dbu) for value in (x0, y0, x1, y1)))
    shapes = db.Region(top.begin_shapes_rec_overlapping(layout.layer(GDS_LAYERS[layer], 0), region)) & db.Region(region)
    if not shapes.is_empty():
        failures.append(f"{layer}: {shapes.count()} shapes inside the keep-out")
    cells = [instance.cell.name for instance in top.each_overlapping_inst(region)
             if "_ASAP7_75t_" in instance.cell.name or instance.cell.name in blocks]
    if cells:
        failures.append(f"cells over the keep-out: {' '.join(sorted(set(cells)))}")

for failure in failures:
    print(f"FAIL {failure}")
print(f"gds: {arguments.gds}, top {top.name}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
      f"blocks {' '.join(f'{name} {masters[name]}' for name in blocks) or 'none'}, black boxes {' '.join(empty) or 'none'}, "
      f"keep-out layers {' '.join(layer for layer, *rest in keepouts) or 'none'}")
sys.exit(1 if failures else 0)
