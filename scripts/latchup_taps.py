# Latch-up markers of a window against the well taps of the DEF

import argparse
import math
import os
import re
import sys


def fail(message):
    print(f"latchup_taps: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"latchup_taps: {message}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True, help="standard cell LEF holding the tap cells")
parser.add_argument("--narrow", required=True, help="deck report of the window cut with the usual halo")
parser.add_argument("--wide", required=True, help="deck report of the window cut with a halo that carries the taps")
parser.add_argument("--window", type=int, required=True)
parser.add_argument("--columns", type=int, required=True)
parser.add_argument("--rows", type=int, required=True)
parser.add_argument("--rule", default="ACTIVE.LUP.1")
parser.add_argument("--limit", type=float, default=30.0, help="um, the rule's distance from a device to a tap")
parser.add_argument("--tap", default=r"TAPCELL_ASAP7_75t_\w+", help="pattern of the tap cell names")
arguments = parser.parse_args()

for path in [arguments.def_file, arguments.narrow, arguments.wide] + arguments.lef:
    if not os.path.isfile(path):
        fail(f"missing {path}")
tap_pattern = re.compile(arguments.tap + "$")

# Read the tap cell sizes
sizes = {}
for path in arguments.lef:
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"] and tap_pattern.match(name):
                sizes[name] = (float(words[1]), float(words[3]))
if not sizes:
    fail(f"no tap cell matching {arguments.tap} in the LEFs")

# Read the die and the placed tap cells
units = None
die = None
taps = []
in_components = False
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
            words = line.split()
            if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
                continue
            placement = re.search(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if not placement:
                fail(f"tap {words[1]} has no placement on its line")
            width, height = sizes[words[2]]
            if placement.group(3) in ("W", "E", "FW", "FE"):
                width, height = height, width
            x, y = float(placement.group(1)) / units, float(placement.group(2)) / units
            taps.append((words[1], placement.group(3), x, y, x + width, y + height))
if units is None or die is None:
    fail(f"no UNITS or DIEAREA in {arguments.def_file}")
if not taps:
    fail(f"no tap cell in {arguments.def_file}")
die = tuple(value / units for value in die)
say(f"{len(taps)} tap cells in {arguments.def_file}")

# Place the window on the grid
width = (die[2] - die[0]) / arguments.columns
height = (die[3] - die[1]) / arguments.rows
column, row = arguments.window % arguments.columns, arguments.window // arguments.columns
if row >= arguments.rows:
    fail(f"window {arguments.window} lies outside the {arguments.columns} by {arguments.rows} grid")
window = (die[0] + column * width, die[1] + row * height, die[0] + (column + 1) * width, die[1] + (row + 1) * height)
say(f"window {arguments.window} of the {arguments.columns} by {arguments.rows} grid: "
    f"x {window[0]:.3f} to {window[2]:.3f}, y {window[1]:.3f} to {window[3]:.3f} um")


# Collect the rule's markers of a report whose vertex mean lies in the window, as the stand-in counts them
def markers(path):
    text = open(path).read()
    if "<report-database>" not in text:
        fail(f"{path} cannot be read")
    found = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        fields = re.search(r"<category>'?([^<']*)'?</category>\s*<cell>([^<]*)</cell>.*?<values>(.*?)</values>",
                           item, re.S)
        if not fields:
            fail(f"a marker of {path} cannot be read")
        if fields.group(1) != arguments.rule:
            continue
        contour = re.search(r"polygon: \(([^)/]*)", fields.group(3))
        if not contour:
            fail(f"a {arguments.rule} marker of {path} is not a polygon")
        points = [tuple(float(value) for value in pair.split(",")) for pair in contour.group(1).split(";")]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        if window[0] <= x <= window[2] and window[1] <= y <= window[3]:
            found.append(points)
    return found


def box_distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


# Sample a marker's hull on a fine grid, so that its point farthest from any tap can be found
def inside(points, left, bottom, right, top, step=0.1):
    samples = list(points)
    count_x = int((right - left) / step) + 1
    count_y = int((top - bottom) / step) + 1
    for i in range(count_x + 1):
        x = min(left + i * step, right)
        for j in range(count_y + 1):
            y = min(bottom + j * step, top)
            crossings = 0
            for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
                if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                    crossings += 1
            if crossings % 2:
                samples.append((x, y))
    return samples


# Measure each marker of the narrow cut to the taps
narrow = markers(arguments.narrow)
wide = markers(arguments.wide)
say(f"{len(narrow)} {arguments.rule} markers in the narrow cut, {len(wide)} in the wide cut")
if not narrow:
    fail(f"the narrow cut shows no {arguments.rule} marker in window {arguments.window}")
for index, points in enumerate(narrow, 1):
    left, right = min(p[0] for p in points), max(p[0] for p in points)
    bottom, top = min(p[1] for p in points), max(p[1] for p in points)
    nearest = min(taps, key=lambda tap: min(box_distance(point, tap[2:]) for point in points))
    gap = min(box_distance(point, nearest[2:]) for point in points)
    reach = 2 * arguments.limit
    near = [tap for tap in taps if tap[2] < right + reach and tap[4] > left - reach and
            tap[3] < top + reach and tap[5] > bottom - reach] or taps
    worst = max(min(box_distance(point, tap[2:]) for tap in near) for point in inside(points, left, bottom, right, top))
    say(f"marker {index}: x {left:.3f} to {right:.3f}, y {bottom:.3f} to {top:.3f} um, {len(points)} vertices; "
        f"nearest tap {nearest[0]} {nearest[1]} at ({nearest[2]:.3f}, {nearest[3]:.3f}), {gap:.3f} um away; "
        f"every point of it lies within {worst:.3f} um of a tap, limit {arguments.limit:g} um")

# Judge the markers by the wide cut
if wide:
    for points in wide:
        say(f"  wide cut keeps a marker at x {min(p[0] for p in points):.3f} to {max(p[0] for p in points):.3f}, "
            f"y {min(p[1] for p in points):.3f} to {max(p[1] for p in points):.3f} um")
    fail(f"{len(wide)} {arguments.rule} markers stay in window {arguments.window} when the cut carries the taps, "
         "so they are real")
say(f"PASS the {len(narrow)} markers of window {arguments.window} are false: the cut with the taps has none")
