#!/usr/bin/env python3
import argparse
import re

import klayout.db as db

GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90,
              "V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85, "V9": 95}


# INPUTS

def keepout_from_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    boxes = {}
    if section:
        for layer, x0, y0, x1, y1 in re.findall(
                r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            boxes.setdefault((int(x0), int(y0), int(x1), int(y1)), []).append(layer)
    if not boxes:
        raise SystemExit(f"top_abstract: {path} has no routing blockage")
    if len(boxes) > 1:
        raise SystemExit(f"top_abstract: {path} has routing blockages of {len(boxes)} sizes, expected one keep-out")
    box, layers = next(iter(boxes.items()))
    return units, die, box, layers


def spacings(path):
    found = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", open(path).read(), re.M | re.S):
        match = re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M)
        # Wide straps need up to 1.0 um beside a long parallel run. The abstract keeps the least spacing, which
        # is what a via dropping through a gap between straps needs.
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n\s*WIDTH 0\.0 ([\d.]+)", body)
        if match or table:
            found[name] = float((match or table).group(1))
    return found


def split_obs(text):
    start = text.index("\n  OBS\n")
    end = text.index("\n  END\n", start)
    layers = []
    for name, body in re.findall(r"LAYER (\S+) ;\n(.*?)(?=\n\s*LAYER |\Z)", text[start + 7:end], re.S):
        rects = [tuple(float(value) for value in rect) for rect in
                 re.findall(r"RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ;", body)]
        layers.append((name, rects))
    return text[:start + 7], layers, text[end:]


# SUPPLY PINS
# The router gives the whole supply wiring as supply pins. They keep their
# straps on the top supply layer, where the bumps land, and the rest of the
# grid stays under the obstructions.
def trim_supply_pins(text, layer):
    def trim(match):
        if not re.search(r"^\s*USE (POWER|GROUND) ;", match.group(0), re.M):
            return match.group(0)
        kept = []
        current = None
        rects = 0
        for line in match.group(0).split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                current = words[1]
                if current == layer:
                    kept.append(line)
            elif words[:1] == ["RECT"]:
                if current == layer:
                    kept.append(line)
                    rects += 1
            elif words[:1] != ["VIA"]:
                kept.append(line)
        if not rects:
            raise SystemExit(f"top_abstract: supply pin {match.group(1)} has no shape on {layer}")
        print(f"top_abstract: supply pin {match.group(1)}, {rects} straps on {layer}")
        return "\n".join(kept)

    text = re.sub(r"^  PIN (\S+)\n.*?^  END \1$", trim, text, flags=re.M | re.S)
    used = set(re.findall(r"^\s+VIA [\d.\-]+ [\d.\-]+ (\S+) ;", text, re.M))
    return re.sub(r"^VIA (\S+)\n.*?^END \1\n\n?", lambda match: match.group(0) if match.group(1) in used else "", text,
                  flags=re.M | re.S)


# OPENING
# A metal or via layer is opened over the keep-out where the layout has no
# shape, with the layer's spacing kept around each shape. Implant layers are
# opened only if no cell or block overlaps the keep-out.

def main():
    parser = argparse.ArgumentParser(description="Open the keep-out in a closed abstract.")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("closed")
    parser.add_argument("target")
    arguments = parser.parse_args()

    units, die, box, blocked = keepout_from_def(arguments.def_file)
    spacing = spacings(arguments.tech_lef)
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    scale = 1.0 / units / layout.dbu
    keepout = db.Box(*(round(value * scale) for value in box))
    die_box = db.Box(*(round(value * scale) for value in die))

    cells = [instance.cell.name for instance in top.each_overlapping_inst(keepout)
             if "_ASAP7_75t_" in instance.cell.name or instance.cell.name.startswith("ula_")]
    head, layers, tail = split_obs(trim_supply_pins(open(arguments.closed).read(), arguments.supply_layer))

    lines = []
    for name, rects in layers:
        full = len(rects) == 1 and all(abs(a - b) < 1e-6 for a, b in zip(rects[0], [value / units for value in die]))
        if not full:
            kept = rects
        else:
            if name in GDS_LAYERS:
                shapes = db.Region(top.begin_shapes_rec_touching(layout.layer(GDS_LAYERS[name], 0), keepout))
                shapes += db.Region(top.begin_shapes_rec_touching(layout.layer(GDS_LAYERS[name], 251), keepout))
                grow = round(spacing.get(name, 0.0) / layout.dbu)
                closed = (shapes.sized(grow) & db.Region(keepout)).merged()
            elif cells:
                closed = db.Region(keepout)
            else:
                closed = db.Region()
            obstruction = (db.Region(die_box) - db.Region(keepout) + closed).merged()
            kept = []
            for polygon in obstruction.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
                bbox = polygon.bbox()
                kept.append((bbox.left * layout.dbu, bbox.bottom * layout.dbu, bbox.right * layout.dbu, bbox.top * layout.dbu))
            opened = 100.0 * (1.0 - closed.area() / keepout.area())
            print(f"top_abstract: {name} open over {opened:.1f}% of the keep-out, {len(kept)} rectangles")
        lines.append(f"    LAYER {name} ;")
        lines.extend(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in kept)

    layer_list = " ".join(blocked)
    print(f"top_abstract: keep-out {box[0] / units:.3f} {box[1] / units:.3f} {box[2] / units:.3f} {box[3] / units:.3f} um, "
          f"blocked in the layout on {layer_list}, cells over it: {len(cells)}")
    open(arguments.target, "w").write(head + "\n".join(lines) + tail)


if __name__ == "__main__":
    main()
