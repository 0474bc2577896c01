# Spare cell spacing, share and ties

import math
import os
import re
import sys

import numpy

REACH_UM = 25.0
# Spares are planned at about 1% of the placed cells; the band leaves room for repair to add or remove cells around them.
SHARE_BAND_PCT = (0.8, 1.5)
KINDS = ["NAND2", "NOR2", "INV", "AOI21", "OAI21", "AOI22", "OAI22", "BUF", "SDFH"]
FLOP_INPUTS = ["SI", "SE", "D", "CLK"]
FILL_CLASSES = {"CORE SPACER", "CORE WELLTAP"}
TIE_CLASSES = {"CORE TIEHIGH", "CORE TIELOW"}
LEF_FILES = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeregfile_128x64.lef", "fakeregfile_32x46.lef"]
SPARE_NAME = re.compile(r"^spare_(\d+)_")


def fail(message):
    print(f"spare_spacing: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


if len(sys.argv) not in (2, 4) or (len(sys.argv) == 4 and sys.argv[2] != "--used-plan"):
    fail("usage: spare_spacing.py LAYOUT.def [--used-plan PLAN]")
def_path = sys.argv[1]

# After a metal-only ECO, a group may lack a kind only where the ECO's plan used that group's spares of that kind
used_kinds = set()
if len(sys.argv) == 4:
    for line in open(sys.argv[3]):
        fields = line.split()
        if fields and fields[0] == "spare":
            used_kinds.add((int(fields[2]), fields[3].upper().replace("SDFH", "SDFH")))
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
for path in [def_path] + [os.path.join(lef_dir, name) for name in LEF_FILES]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# Read each master's class, size and pin directions from the kit's LEFs
masters = {}
for name in LEF_FILES:
    master = None
    pin = None
    with open(os.path.join(lef_dir, name)) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"class": None, "size": None, "outputs": set(), "inputs": set()})
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                (master["outputs"] if words[1] == "OUTPUT" else master["inputs"]).add(pin)
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
print(f"spare_spacing: {len(masters)} masters from {lef_dir}")

# Read the components and the pin connections of every net
units = None
components = {}
nets = {}
section = None
statement = []
declared = {}
with open(def_path) as source:
    for number, line in enumerate(source, 1):
        text = line.strip()
        if section is None:
            match = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;$", text)
            if match:
                section = match.group(1)
                declared[section] = int(match.group(2))
            elif text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            continue
        if text == f"END {section}":
            if statement:
                fail(f"{def_path}:{number}: {section} ends inside a statement")
            section = None
            continue
        if not statement and not text.startswith("- "):
            fail(f"{def_path}:{number}: cannot parse '{text}'")
        statement.append(text)
        if not text.endswith(";"):
            continue
        whole = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"^- (\S+) (\S+)\s.*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", whole)
            if not match:
                fail(f"{def_path}:{number}: cannot parse an unplaced or broken component '{whole[:120]}'")
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
        else:
            head = whole.split(" + ", 1)[0].rstrip(" ;")
            match = re.match(r"^- (\S+)((?: \( \S+ \S+ \))*)$", head)
            if not match:
                fail(f"{def_path}:{number}: cannot parse net '{head[:120]}'")
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
if units is None:
    fail(f"{def_path} has no distance units")
for section, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
    if section not in declared:
        fail(f"{def_path} has no {section} section")
    if declared[section] != count:
        fail(f"{def_path} declares {declared[section]} {section.lower()} and holds {count}")
print(f"spare_spacing: {def_path} has {len(components)} components and {len(nets)} nets")

# Sort the cells into spares, cells left out of the spacing, and the rest
spares = {}
others = []
filled = 0
ties = 0
macros = 0
for name, (master, x, y, orient) in components.items():
    if master not in masters or masters[master]["size"] is None:
        fail(f"component {plain(name)} has master {master}, which no kit LEF holds")
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    centre = (x / units + width / 2, y / units + height / 2)
    cell_class = masters[master]["class"]
    match = SPARE_NAME.match(plain(name))
    if cell_class == "BLOCK":
        macros += 1
    elif match:
        spares[name] = (int(match.group(1)), master, centre)
    elif cell_class in FILL_CLASSES:
        filled += 1
    elif cell_class in TIE_CLASSES:
        ties += 1
    else:
        others.append((name, centre))
if not spares:
    fail(f"{def_path} has no spare cell")
groups = sorted({group for group, _, _ in spares.values()})
print(f"spare_spacing: {len(spares)} spare cells in {len(groups)} groups, {len(others)} other cells, "
      f"{ties} ties, {filled} taps, fillers and decaps, {macros} macros")
misses = []

# Check that every other cell lies within reach of a spare cell
spare_points = numpy.array([centre for _, _, centre in spares.values()])
cell_points = numpy.array([centre for _, centre in others])
nearest = numpy.empty(len(others))
for start in range(0, len(others), 2048):
    block = cell_points[start:start + 2048]
    distances = numpy.hypot(block[:, None, 0] - spare_points[None, :, 0], block[:, None, 1] - spare_points[None, :, 1])
    nearest[start:start + 2048] = distances.min(axis=1)
worst = int(nearest.argmax())
beyond = int((nearest > REACH_UM).sum())
worst_name, (worst_x, worst_y) = others[worst]
print(f"spare_spacing: worst cell {plain(worst_name)} at ({worst_x:.2f}, {worst_y:.2f}) um is {nearest[worst]:.2f} um "
      f"from the nearest spare cell")
print(f"spare_spacing: {beyond} cells lie further than {REACH_UM:g} um from a spare cell")
if beyond:
    misses.append(f"spacing: {beyond} cells further than {REACH_UM:g} um from a spare cell, "
                  f"worst {plain(worst_name)} at {nearest[worst]:.2f} um")

# Check the spares' share of the placed cells, taps, fillers and decaps left out
placed = len(others) + len(spares) + ties
share = 100.0 * len(spares) / placed
print(f"spare_spacing: {len(spares)} spare cells of {placed} placed cells, {share:.2f}%")
if not SHARE_BAND_PCT[0] <= share <= SHARE_BAND_PCT[1]:
    misses.append(f"share: {share:.2f}% of the placed cells is outside {SHARE_BAND_PCT[0]}% to {SHARE_BAND_PCT[1]}%")

# Check that every spare input is on its group's tie net and every output is open
connections = {}
for net, pins in nets.items():
    for instance, pin in pins:
        connections.setdefault((instance, pin), []).append(net)
tie_problems = []
for name, (group, master, _) in sorted(spares.items()):
    tie_net = f"spare_{group}_tie_low"
    for pin in sorted(masters[master]["inputs"]):
        if pin in ("VDD", "VSS"):
            continue
        found = connections.get((name, pin), [])
        if found != [tie_net]:
            tie_problems.append(f"{plain(name)}/{pin} is on {', '.join(plain(net) for net in found) or 'no net'}, "
                                f"not {tie_net}")
    for pin in sorted(masters[master]["outputs"]):
        for net in connections.get((name, pin), []):
            if masters[master]["class"] in TIE_CLASSES and net == tie_net:
                continue
            if len(nets[net]) > 1:
                tie_problems.append(f"{plain(name)}/{pin} drives {plain(net)}")
for group in groups:
    tie_net = f"spare_{group}_tie_low"
    if tie_net not in nets:
        tie_problems.append(f"group {group} has no net {tie_net}")
        continue
    for instance, pin in nets[tie_net]:
        if instance not in spares or spares[instance][0] != group:
            tie_problems.append(f"{tie_net} reaches {plain(instance)}/{pin}, which is no spare of group {group}")
flops = [name for name, (_, master, _) in spares.items() if master.startswith("SDFH")]
print(f"spare_spacing: {len(flops)} spare flops, {len(tie_problems)} spare pins off their group's tie net or driving a net")
for problem in tie_problems[:10]:
    print(f"spare_spacing: {problem}")
if tie_problems:
    scan = [problem for problem in tie_problems if re.search(r"/(SI|SE) is on", problem)]
    misses.append(f"ties: {len(tie_problems)} spare pins off their group's tie net or driving a net, "
                  f"{len(scan)} of them scan inputs")

# Check that every group holds each kind, or lacks only kinds that the plan used there
short = []
used_up = []
for group in groups:
    kinds = {re.match(r"^([A-Z]+[0-9]*)", master).group(1) for number, master, _ in spares.values() if number == group}
    missing = [kind for kind in KINDS if kind not in kinds]
    used = [kind for kind in missing if (int(group), kind) in used_kinds]
    if used:
        print(f"spare_spacing: group {group} has no {' '.join(used)} left, all used by the ECO's plan")
    missing = [kind for kind in missing if kind not in used]
    if missing:
        short.append(f"group {group} lacks {' '.join(missing)}")
    elif used:
        used_up.append(f"group {group} {' '.join(used)}")
complete = len(groups) - len(short) - len(used_up)
print(f"spare_spacing: {complete} of {len(groups)} groups hold every kind of {' '.join(KINDS)}")
if len(sys.argv) == 4:
    print(f"spare_spacing: {len(used_up)} of {len(groups)} groups lack only kinds that the ECO's plan used"
          f"{': ' + ', '.join(used_up) if used_up else ''}")
    print(f"spare_spacing: {len(short)} of {len(groups)} groups lack a kind that the plan did not use")
for line in short[:10]:
    print(f"spare_spacing: {line}")
if short:
    misses.append(f"kinds: {len(short)} groups lack a kind")

for miss in misses:
    print(f"spare_spacing: MISS {miss}")
if misses:
    fail(", ".join(miss.split(":")[0] for miss in misses))
print(f"spare_spacing: PASS {len(spares)} spare cells in {len(groups)} groups, {share:.2f}% of the placed cells, "
      f"worst cell {nearest[worst]:.2f} um from a spare")
