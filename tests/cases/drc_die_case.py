# GDS of a die outline with two M2 squares 10 nm apart, or an untapped device, for the pin-edge DRC self-test

import re
import sys

import klayout.db as db

def_path, target, x, y = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
scale = float(sys.argv[5]) if len(sys.argv) > 5 and sys.argv[5] != "device" else 1.0
device = "device" in sys.argv[5:]

# Read the die from the DEF
text = open(def_path).read(200000)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
points = [(int(px), int(py)) for px, py in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA[^;]*;", text).group(0))]
die = db.DBox(min(p[0] for p in points) / units, min(p[1] for p in points) / units,
              max(p[0] for p in points) / units * scale, max(p[1] for p in points) / units * scale)

# Draw the die as one box on a layer that the deck does not read, and the two squares on M2
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("heathfield")
top.shapes(layout.layer(235, 0)).insert(die)
# Draw an n-type device with no tap anywhere in its place, or the two squares
if device:
    top.shapes(layout.layer(11, 0)).insert(db.DBox(x, y, x + 0.5, y + 0.108))
    top.shapes(layout.layer(7, 0)).insert(db.DBox(x + 0.2, y - 0.1, x + 0.22, y + 0.2))
    top.shapes(layout.layer(12, 0)).insert(db.DBox(x - 0.1, y - 0.2, x + 0.6, y + 0.3))
    what = "an untapped n-type device"
else:
    m2 = layout.layer(20, 0)
    top.shapes(m2).insert(db.DBox(x, y, x + 0.1, y + 0.1))
    top.shapes(m2).insert(db.DBox(x + 0.11, y, x + 0.21, y + 0.1))
    what = "two M2 squares 10 nm apart"
layout.write(target)
print(f"drc_die_case: die {die} with {what} at ({x}, {y}) into {target}")
