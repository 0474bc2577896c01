#!/usr/bin/env python3
# Threshold flavor shares

import re
import sys

SLVT_LIMIT_PCT = 25.0
FLAVORS = {"R": "rvt", "L": "lvt", "SL": "slvt"}
MACROS = ("fakeregfile_128x64", "fakeregfile_32x46")

# Fill, decap and tap cells carry no logic, so they are counted apart and left out of the shares.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"vt_share: FAIL {message}")
    sys.exit(1)


# Read the cell of each instance from a DEF
def def_cells(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section")
    declared = int(section.group(1))
    cells = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(cells) != declared:
        fail(f"COMPONENTS declares {declared} instances, {len(cells)} were read")
    return cells


# Read the cell of each instance from a flat netlist
def netlist_cells(text):
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"expected one flat module, found {len(modules)}")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    cells = []
    for cell in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        if cell not in keywords:
            cells.append(cell)
    return cells


path = sys.argv[1] if len(sys.argv) > 1 else ""
if not path:
    fail("usage: vt_share.py NETLIST.v|LAYOUT.def")
try:
    with open(path) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {path}: {error.strerror}")
print(f"vt_share: reading {path}")
cells = def_cells(text) if path.endswith(".def") else netlist_cells(text)

# Sort the instances by flavor
counts = {flavor: 0 for flavor in FLAVORS.values()}
macros = 0
physical = 0
unknown = {}
for cell in cells:
    match = re.match(r"^\w+_ASAP7_75t_(R|L|SL)$", cell)
    if PHYSICAL.match(cell):
        physical += 1
    elif cell in MACROS:
        macros += 1
    elif match:
        counts[FLAVORS[match.group(1)]] += 1
    else:
        unknown[cell] = unknown.get(cell, 0) + 1
if unknown:
    fail("cells of no known flavor: " + ", ".join(f"{cell} ({count})" for cell, count in sorted(unknown.items())))
total = sum(counts.values())
if total == 0:
    fail("no standard cells found")
print(f"vt_share: {total} standard cells, {macros} macros, {physical} fill, decap and tap cells left out")

# Report the shares
for flavor in ("slvt", "lvt", "rvt"):
    print(f"vt_share: {flavor}_cells {counts[flavor]}")
    print(f"vt_share: {flavor}_share_pct {100.0 * counts[flavor] / total:.2f}")

# Hold SLVT to its limit
slvt_pct = 100.0 * counts["slvt"] / total
if slvt_pct > SLVT_LIMIT_PCT:
    fail(f"SLVT share {slvt_pct:.2f}% is above {SLVT_LIMIT_PCT:.0f}%")
print(f"vt_share: PASS SLVT share {slvt_pct:.2f}% is at most {SLVT_LIMIT_PCT:.0f}%")
