#!/usr/bin/env python3
"""Cell counts of the synthesized netlist, from its JSON form."""

import json
import re
import sys
from collections import Counter

netlist_json, top, counts_path = sys.argv[1:4]

with open(netlist_json) as handle:
    module = json.load(handle)["modules"][top]
cells = module["cells"]
print(f"counts: {len(cells)} cells in {top}")

# Classify by the kit's cell names
def kind(cell_type):
    if cell_type.startswith("fakeregfile_"):
        return "macro"
    if re.match(r"(BUF|HB)\w*_ASAP7_", cell_type):
        return "buffer"
    if re.match(r"(INV|CKINV)\w*_ASAP7_", cell_type):
        return "inverter"
    if re.match(r"TIE(HI|LO)\w*_ASAP7_", cell_type):
        return "tie"
    if re.match(r"ICG\w*_ASAP7_", cell_type):
        return "clock_gate"
    if re.match(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_", cell_type):
        return "register"
    return "logic"

kinds = {name: kind(cell["type"]) for name, cell in cells.items()}

# Map each net to the cells that read it
readers = {}
driver = {}
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        direction = cell["port_directions"].get(pin)
        for bit in bits:
            if isinstance(bit, str):
                continue
            if direction == "output":
                driver[bit] = name
            else:
                readers.setdefault(bit, []).append(name)
port_bits = {bit for port in module["ports"].values() for bit in port["bits"] if not isinstance(bit, str)}

# Find inverters used as buffers
# An inverter that drives only inverters forms a buffer with each of them.
def output_bit(name):
    cell = cells[name]
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "output":
            return bits[0]
    return None

def input_bit(name):
    cell = cells[name]
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "input":
            return bits[0]
    return None

buffering = set()
for name, cell_kind in kinds.items():
    if cell_kind != "inverter":
        continue
    bit = output_bit(name)
    loads = readers.get(bit, [])
    if loads and bit not in port_bits and all(kinds[load] == "inverter" for load in loads):
        buffering.add(name)
        buffering.update(loads)

tally = Counter(kinds.values())
flavors = Counter(re.sub(r".*_ASAP7_75t_", "", cells[name]["type"]) for name in cells if kinds[name] != "macro")
standard = sum(flavors.values())
logic_cells = len(cells) - tally["buffer"] - tally["tie"] - len(buffering)

lines = [
    f"synth_cells {len(cells)}",
    f"logic_cells {logic_cells}",
    f"registers {tally['register']}",
    f"clock_gates {tally['clock_gate']}",
    f"macros {tally['macro']}",
    f"buffers {tally['buffer']}",
    f"inverters {tally['inverter']}",
    f"inverters_as_buffers {len(buffering)}",
    f"ties {tally['tie']}",
]
for flavor in ("L", "R", "SL"):
    share = 100.0 * flavors.get(flavor, 0) / standard if standard else 0.0
    lines.append(f"share_{flavor.lower()}vt_pct {share:.1f}")
with open(counts_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for line in lines:
    print(f"counts: {line}")
