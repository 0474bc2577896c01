#!/usr/bin/env python3
# DEF with via placements of the pin edge stacks deleted

import re
import sys

MODES = ("listed-one", "listed-all", "via56", "extra-via45")

if len(sys.argv) != 5 or sys.argv[4] not in MODES:
    print(f"usage: pin_edge_stacks_edit.py LAYOUT.def STACKS.txt OUTPUT.def {'|'.join(MODES)}")
    sys.exit(2)
source_path, list_path, output_path, mode = sys.argv[1:]

# Read the listed stacks
stacks = []
with open(list_path) as listing:
    for line in listing:
        words = line.split()
        if words[:1] == ["stack"]:
            stacks.append((words[3], words[5], words[6], words[7]))
if not stacks:
    print(f"pin_edge_stacks_edit: {list_path} lists no stack")
    sys.exit(1)

# Pick the lines to delete, as net, point in DEF units and a via name pattern
with open(source_path) as source:
    lines = source.readlines()
units = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))


def point(x_um, y_um):
    return round(float(x_um) * units), round(float(y_um) * units)


listed = {(net, point(x, y), via) for net, x, y, via in stacks}
net, x, y, via = stacks[0]
if mode == "listed-one":
    targets = {(net, point(x, y), re.escape(via))}
elif mode == "listed-all":
    targets = {(net, place, re.escape(name)) for net, place, name in listed}
elif mode == "via56":
    targets = {(net, point(x, y), r"(?:VIA56|via5_6)\S*")}
else:
    targets = None

# Delete the matching NEW lines of the special nets
element = re.compile(r"^\s*NEW (\S+) \S+ (?:\+ SHAPE \S+ )?\( (-?\d+) (-?\d+) \) (\S+)\s*$")
in_special = False
net = None
deleted = []
with open(output_path, "w") as output:
    for line in lines:
        if line.startswith("SPECIALNETS "):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            in_special = False
        elif in_special and line.lstrip().startswith("- "):
            net = line.split()[1]
        match = element.match(line) if in_special else None
        if match:
            place = (int(match.group(2)), int(match.group(3)))
            name = match.group(4)
            if targets is None:
                # Take the first VIA45 placement of the net that is not listed
                if not deleted and net == stacks[0][0] and match.group(1) == "M4" and name.startswith("VIA45") \
                        and (net, place, name) not in listed:
                    deleted.append(line.strip())
                    continue
            elif any(net == target_net and place == target_place and re.fullmatch(pattern, name)
                     for target_net, target_place, pattern in targets):
                deleted.append(line.strip())
                continue
        output.write(line)

expected = len(listed) if mode == "listed-all" else 1
if len(deleted) != expected:
    print(f"pin_edge_stacks_edit: deleted {len(deleted)} lines, not {expected}")
    sys.exit(1)
print(f"pin_edge_stacks_edit: {mode}, deleted {len(deleted)} lines into {output_path}, first '{deleted[0]}'")
