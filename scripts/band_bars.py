#!/usr/bin/env python3
"""Tightest region of each band at global route held to its bar, from the band congestion report."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="band congestion report of a global route")
parser.add_argument("--bar", action="append", required=True, help="band=percent, the most that its tightest region may ask")
arguments = parser.parse_args()

bars = {}
for item in arguments.bar:
    band, _, percent = item.partition("=")
    bars[band] = int(percent)

try:
    lines = open(arguments.report).read().splitlines()
except OSError as error:
    print(f"band_bars: FAIL cannot read {arguments.report}: {error}")
    sys.exit(1)

pattern = re.compile(r"^band_congestion: (\w+) tightest \(([-0-9.]+), ([-0-9.]+)\) \(([-0-9.]+), ([-0-9.]+)\) um (\d+)%"
                     r"(?: (inside|OUTSIDE) the band)?, (\d+) tracks past 115%, (\d+) gcell edges lack tracks")
found = {}
for line in lines:
    if " tightest " not in line:
        continue
    match = pattern.match(line)
    if not match:
        print(f"band_bars: FAIL unparsed line: {line}")
        sys.exit(1)
    found[match.group(1)] = (int(match.group(6)), int(match.group(9)), match.group(0))

status = 0
for band in list(bars) + ["die"]:
    if band not in found:
        print(f"band_bars: FAIL the report has no tightest region of {band}")
        status = 1
        continue
    percent, edges, _ = found[band]
    faults = []
    if band in bars and percent > bars[band]:
        faults.append(f"{percent}% above {bars[band]}%")
    if edges:
        faults.append(f"{edges} gcell edges over capacity")
    verdict = "MISS " + ", ".join(faults) if faults else "meets"
    bar = f"at most {bars[band]}%, " if band in bars else ""
    print(f"band_bars: {band} tightest {percent}%, {edges} gcell edges over capacity ({bar}none over capacity): {verdict}")
    status |= bool(faults)
print(f"band_bars: {'FAIL' if status else 'PASS'} {arguments.report}")
sys.exit(status)
