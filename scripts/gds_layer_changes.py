# Mask layers changed between two GDS files

import argparse
import sys

import klayout.db as db


def say(message):
    print(f"gds_layer_changes: {message}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--allowed", default="", help="comma-separated layer/datatype pairs that may change, as 40/0")
parser.add_argument("--names", default="", help="comma-separated name=layer/datatype pairs for the report")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

names = {}
for item in arguments.names.split(","):
    if "=" in item:
        name, layer = item.split("=")
        names[layer] = name
allowed = {item for item in arguments.allowed.split(",") if item}

# Read both layouts
layouts = []
for path in (arguments.before, arguments.after):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        say(f"FAIL cannot read {path}: {error}")
        sys.exit(1)
    if len(layout.top_cells()) != 1:
        say(f"FAIL {path} has {len(layout.top_cells())} top cells")
        sys.exit(1)
    layouts.append(layout)
say(f"read {arguments.before} and {arguments.after}")

# Compare each layer's merged shapes, flattened through the hierarchy
keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
store = db.DeepShapeStore()
changed = []
lines = []
for layer, datatype in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    key = f"{layer}/{datatype}"
    label = names.get(key, key)
    if difference.is_empty():
        continue
    removed = (regions[0] - regions[1]).area() * layouts[0].dbu ** 2
    added = (regions[1] - regions[0]).area() * layouts[0].dbu ** 2
    polygons = difference.merged().count()
    lines.append(f"{label:>8} {key:>7} {polygons:7d} {removed:12.4f} {added:12.4f}")
    changed.append(key)
    say(f"{label} ({key}): {polygons} changed polygons, {removed:.4f} um2 taken out, {added:.4f} um2 added")

with open(arguments.report, "w") as handle:
    handle.write("   layer     gds polygons  removed_um2    added_um2\n")
    handle.write("\n".join(lines) + ("\n" if lines else ""))

outside = [key for key in changed if key not in allowed]
say("layers changed: " + (" ".join(names.get(key, key) for key in changed) or "none"))
if outside:
    say("FAIL layers changed outside " + (",".join(sorted(allowed)) or "none") + ": " +
        " ".join(names.get(key, key) for key in outside))
    sys.exit(1)
say(f"PASS {len(keys)} layers compared, every change on an allowed layer")
