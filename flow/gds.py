import os

import klayout.db as db

# Streams a routed DEF to GDS with the platform's layer map, then fills each
# cell from its library GDS. Cells are kept as instances. A macro with no
# GDS (the kit's SRAMs ship none) is left as an empty cell, a black box.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.top_cell()

# LIBRARY CELLS
# Library cells come in with their LEF shapes, which the GDS replaces. The
# DEF's own via cells keep their shapes.
macros = set()
blocks = set()
for path in options.lefdef_config.lef_files:
    with open(path) as handle:
        name = None
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                macros.add(name)
            elif len(words) >= 2 and words[:2] == ["CLASS", "BLOCK"] and name:
                blocks.add(name)
for cell in layout.each_cell():
    if cell.name in macros:
        cell.clear()

gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["GDS_FILES"].split():
    layout.read(path, gds_options)

# HARDENED BLOCKS
# The DEF reader places a block flipped about the x axis (FS) on its origin
# rather than on its lower-left corner, for a LEF macro with a FOREIGN
# reference. A DEF location is the placed box's lower-left corner, so each
# block instance is moved there.
for instance in list(top.each_inst()):
    box = instance.bbox()
    if instance.cell.name not in blocks or box.empty():
        continue
    transform = instance.trans
    shift = db.Vector(transform.disp.x - box.left, transform.disp.y - box.bottom)
    if shift.x != 0 or shift.y != 0:
        instance.trans = db.Trans(transform.rot, transform.is_mirror(), transform.disp + shift)
        print(f"gds: {instance.cell.name} moved by {shift.x * layout.dbu:.3f} {shift.y * layout.dbu:.3f} um to its DEF corner")

# Library cells that the design does not use stand as extra top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
print(f"gds: {top.name}, {layout.cells()} cells, empty (black boxes): {' '.join(sorted(empty)) or 'none'}")
layout.write(os.environ["GDS_FILE"])
