# DRC of the windows that the seeded draws never reach

import argparse
import glob
import os
import re
import subprocess
import sys

import klayout.db as db


def fail(message):
    print(f"drc_undrawn_windows: FAIL {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"drc_undrawn_windows: {message}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("deck")
parser.add_argument("out")
parser.add_argument("--windows", required=True, help="comma-separated window numbers")
parser.add_argument("--columns", type=int, default=20)
parser.add_argument("--rows", type=int, default=10)
parser.add_argument("--halo", type=float, default=1.0)
parser.add_argument("--stock", required=True, action="append",
                    help="violations.txt files of the sign-off draws, as a glob; can be given again for more draws")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--flatten", action="store_true", help="flatten each clip, so that every marker lands in the top cell")
parser.add_argument("--markers", help="file for every marker inside the windows: window, rule, x, y")
arguments = parser.parse_args()

for path in (arguments.gds, arguments.deck):
    if not os.path.isfile(path):
        fail(f"missing {path}")
arguments.out = os.path.abspath(arguments.out)
os.makedirs(arguments.out, exist_ok=True)

# Rules that the sign-off draws report but do not judge, since stock blocks break them too
stock = set()
draw_files = []
for pattern in arguments.stock:
    matches = sorted(glob.glob(pattern))
    if not matches:
        fail(f"no draw matches {pattern}")
    draw_files += matches
for path in draw_files:
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                stock.add(line.split()[0])
say(f"{len(stock)} stock rules from {len(draw_files)} draws: {' '.join(sorted(stock))}")

# Cut each window with a halo out of the GDS
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
box = top.dbbox()
width = box.width() / arguments.columns
height = box.height() / arguments.rows
windows = [int(window) for window in arguments.windows.split(",") if window]
jobs = []
for window in windows:
    column, row = window % arguments.columns, window // arguments.columns
    if row >= arguments.rows:
        fail(f"window {window} lies outside the {arguments.columns} by {arguments.rows} grid")
    inner = db.DBox(box.left + column * width, box.bottom + row * height,
                    box.left + (column + 1) * width, box.bottom + (row + 1) * height)
    outer = inner.enlarged(arguments.halo, arguments.halo)
    clip_layout = db.Layout()
    clip_layout.dbu = layout.dbu
    clip_index = layout.clip(top.cell_index(), outer)
    clip_top = clip_layout.create_cell(top.name)
    clip_top.copy_tree(layout.cell(clip_index))
    if arguments.flatten:
        clip_top.flatten(True)
    clip_path = os.path.join(arguments.out, f"window{window}.gds")
    clip_layout.write(clip_path)
    # Only the clip's top cell goes, since the cells below it can be the original cells, which later clips need
    layout.delete_cell(clip_index)
    report = os.path.join(arguments.out, f"window{window}.lyrdb")
    command = ["klayout", "-b", "-r", arguments.deck, "-rd", f"in_gds={clip_path}", "-rd", f"report_file={report}"]
    jobs.append((window, inner, report, command))
say(f"{len(jobs)} windows of {width:.2f} by {height:.2f} um cut with a {arguments.halo} um halo")

# Run the deck on the clips, a few at a time
running = []
for window, inner, report, command in jobs:
    log = open(os.path.join(arguments.out, f"window{window}.log"), "w")
    running.append((window, subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log))
    if len(running) >= arguments.jobs:
        window_done, process, handle = running.pop(0)
        process.wait()
        handle.close()
for window_done, process, handle in running:
    process.wait()
    handle.close()

# Count the markers inside each window proper, by rule
number = r"-?\d+(?:\.\d+)?"
total = {}
judged = []
found = []
for window, inner, report, command in jobs:
    if not os.path.isfile(report):
        fail(f"the deck wrote no report for window {window}; see {arguments.out}/window{window}.log")
    text = open(report).read()
    if "<report-database>" not in text:
        fail(f"the report of window {window} cannot be read")
    # Name each category by its rule, since the deck gives one rule a blank name and glues the name to the
    # description in others (M1.S.2 and LIG.LISD.S.7, for example), where sign-off's report names the rule
    names = {}
    for category in re.finditer(r"<category>\s*<name>([^<]*)</name>\s*(?:<description>([^<]*)</description>|<description/>)",
                                text):
        name, description = category.group(1), category.group(2) or ""
        if not name.strip():
            rule = description.split(" : ")[0].strip()
        elif " : " in name:
            rule = name.split(" : ")[0].strip()
            half = len(rule) // 2
            if len(rule) % 2 == 0 and rule[:half] == rule[half:]:
                rule = rule[:half]
        else:
            rule = name.strip()
        if not rule or names.get(name, rule) != rule:
            fail(f"the category '{name}' of window {window} names no single rule")
        names[name] = rule
    counts = {}
    local = 0
    items = re.findall(r"<item>(.*?)</item>", text, re.S)
    for item in items:
        fields = re.search(r"<category>([^<]*)</category>\s*<cell>([^<]*)</cell>.*?<values>(.*?)</values>", item, re.S)
        if not fields:
            fail(f"a marker of window {window} cannot be read")
        category, cell, values = fields.groups()
        if len(category) > 1 and category[0] == category[-1] == "'":
            category = category[1:-1].replace("\\'", "'")
        if category not in names:
            fail(f"window {window} has a marker in the undeclared category '{category}'")
        rule = names[category]
        # A marker in a child cell is given in that cell's own frame, so it cannot be placed in the window
        if cell != top.name:
            local += 1
            continue
        points = [(float(x), float(y)) for x, y in re.findall(rf"({number}),({number})", values)]
        if not points:
            fail(f"a {rule} marker of window {window} has no place")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        if not inner.contains(db.DPoint(x, y)):
            continue
        counts[rule] = counts.get(rule, 0) + 1
        found.append((window, rule, x, y))
        total[rule] = total.get(rule, 0) + 1
        if rule not in stock:
            judged.append((window, rule, x, y))
    say(f"window {window}: " + (", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "no marker"))
    if local and arguments.flatten:
        fail(f"window {window} has {local} markers in child cells of a flat clip")
    if local:
        say(f"window {window}: {local} markers in child cells, in their own frames, not counted")

if arguments.markers:
    with open(arguments.markers, "w") as handle:
        for window, rule, x, y in found:
            handle.write(f"{window} {rule} {x:.4f} {y:.4f}\n")
    say(f"{len(found)} markers listed in {arguments.markers}")
say("markers by rule: " + (", ".join(f"{rule} {count}" for rule, count in sorted(total.items())) or "none"))
if judged:
    for window, rule, x, y in judged[:20]:
        say(f"  window {window}: {rule} at ({x:.3f}, {y:.3f}) is not a stock rule")
    fail(f"{len(judged)} markers in rules outside the sign-off draws' stock rules")
say(f"PASS {len(jobs)} windows, every marker in a stock rule")
