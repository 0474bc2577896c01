# DRC windows over the bank macros' pin edges

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"pin_edge_windows: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"pin_edge_windows: {message}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--gds", required=True, help="layout whose top cell box must equal the DEF's die")
parser.add_argument("--lef", action="append", required=True, help="macro LEF, once per macro")
parser.add_argument("--macro", action="append", required=True, help="macro whose signal pin edge counts")
parser.add_argument("--columns", type=int, required=True)
parser.add_argument("--rows", type=int, required=True)
parser.add_argument("--margin", type=float, default=0.1, help="um; a window this close to an edge also holds it")
parser.add_argument("--whole-macro", action="store_true",
                    help="count every window that holds part of a macro, not only its pin edges")
parser.add_argument("--also", default="", help="comma-separated windows to add")
parser.add_argument("--list", help="file for the comma-separated window list")
arguments = parser.parse_args()

for path in [arguments.def_file, arguments.gds] + arguments.lef:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# Read the signal pin rectangles of each macro
macros = {}
for path in arguments.lef:
    name = None
    pin = None
    use = "SIGNAL"
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin, use, rects = words[1], "SIGNAL", []
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "RECT":
                rects.append(tuple(float(value) for value in words[1:5]))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use == "SIGNAL":
                    macros[name]["pins"].extend(rects)
                pin = None

# Find the macro side that the signal pins touch
edges = {}
for name in arguments.macro:
    if name not in macros or macros[name]["size"] is None:
        fail(f"no MACRO {name} with a SIZE in the LEFs given")
    width, height = macros[name]["size"]
    pins = macros[name]["pins"]
    if not pins:
        fail(f"{name} has no signal pin")
    sides = []
    if any(abs(rect[0]) < 1e-6 for rect in pins):
        sides.append(((0.0, 0.0), (0.0, height)))
    if any(abs(rect[2] - width) < 1e-6 for rect in pins):
        sides.append(((width, 0.0), (width, height)))
    if any(abs(rect[1]) < 1e-6 for rect in pins):
        sides.append(((0.0, 0.0), (width, 0.0)))
    if any(abs(rect[3] - height) < 1e-6 for rect in pins):
        sides.append(((0.0, height), (width, height)))
    if not sides:
        fail(f"no signal pin of {name} lies on the macro's outline")
    edges[name] = sides
    if arguments.whole_macro:
        edges[name] = [((0.0, 0.0), (width, height))]
        say(f"{name}: the whole outline of {width:.3f} by {height:.3f} um counts")
    say(f"{name}: {len(pins)} signal pin shapes on {len(sides)} side(s), " +
        ", ".join(f"x {a[0]:.3f} to {b[0]:.3f}, y {a[1]:.3f} to {b[1]:.3f}" for a, b in sides))


# Map a point of the macro's own frame into the die for a DEF orientation
def place(point, orientation, size, origin):
    x, y = point
    width, height = size
    mapped = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    if orientation not in mapped:
        fail(f"orientation {orientation} is not a DEF orientation")
    return (origin[0] + mapped[orientation][0], origin[1] + mapped[orientation][1])


# Read the die and the macro instances from the DEF
units = None
die = None
instances = []
in_components = False
statement = ""
with open(arguments.def_file) as handle:
    for line in handle:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            die = (min(p[0] for p in points), min(p[1] for p in points),
                   max(p[0] for p in points), max(p[1] for p in points))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-" or words[2] not in edges:
                continue
            placement = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(words))
            if not placement:
                fail(f"{words[1]} of {words[2]} is not placed")
            instances.append((words[1], words[2], (float(placement.group(1)), float(placement.group(2))),
                              placement.group(3)))
if units is None or die is None:
    fail(f"no UNITS or DIEAREA in {arguments.def_file}")
if not instances:
    fail(f"no instance of {' '.join(arguments.macro)} in {arguments.def_file}")
die = tuple(value / units for value in die)
say(f"die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um, {len(instances)} macro instances")

# Check the GDS top cell box against the die, since the stand-in cuts its grid over the GDS box
layout = db.Layout()
layout.read(arguments.gds)
if len(layout.top_cells()) != 1:
    fail(f"{arguments.gds} has {len(layout.top_cells())} top cells")
box = layout.top_cell().dbbox()
gds_box = (box.left, box.bottom, box.right, box.top)
if any(abs(a - b) > layout.dbu / 2 for a, b in zip(gds_box, die)):
    fail(f"the GDS top cell box {box} differs from the DEF's die {die}")
say(f"GDS top cell box {box} equals the die")

# Collect the windows whose box, widened by the margin, meets a pin edge
width = (die[2] - die[0]) / arguments.columns
height = (die[3] - die[1]) / arguments.rows
selected = set()
for instance, name, origin, orientation in instances:
    size = macros[name]["size"]
    for start, end in edges[name]:
        a = place(start, orientation, size, (origin[0] / units, origin[1] / units))
        b = place(end, orientation, size, (origin[0] / units, origin[1] / units))
        left, right = min(a[0], b[0]), max(a[0], b[0])
        bottom, top = min(a[1], b[1]), max(a[1], b[1])
        hits = []
        for row in range(arguments.rows):
            for column in range(arguments.columns):
                x0 = die[0] + column * width - arguments.margin
                x1 = die[0] + (column + 1) * width + arguments.margin
                y0 = die[1] + row * height - arguments.margin
                y1 = die[1] + (row + 1) * height + arguments.margin
                if left <= x1 and right >= x0 and bottom <= y1 and top >= y0:
                    hits.append(row * arguments.columns + column)
        selected.update(hits)
        say(f"{instance} {orientation}: pin edge x {left:.3f} to {right:.3f}, y {bottom:.3f} to {top:.3f} um, "
            f"windows {' '.join(str(window) for window in hits)}")

# Add the extra windows
extra = [int(window) for window in arguments.also.split(",") if window.strip()]
for window in extra:
    if not 0 <= window < arguments.columns * arguments.rows:
        fail(f"window {window} lies outside the {arguments.columns} by {arguments.rows} grid")
say(f"{len(selected)} {'macro' if arguments.whole_macro else 'pin-edge'} windows on the {arguments.columns} by {arguments.rows} grid of "
    f"{width:.3f} by {height:.3f} um: {' '.join(str(window) for window in sorted(selected))}")
windows = sorted(selected | set(extra))
if extra:
    say(f"{len(extra)} extra windows, {len(set(extra) - selected)} of them new, {len(windows)} in all")
listing = ",".join(str(window) for window in windows)
if arguments.list:
    with open(arguments.list, "w") as handle:
        handle.write(listing + "\n")
say(f"windows {listing}")
