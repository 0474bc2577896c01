# Total resistance of named nets in SPEF files

import re
import sys


def fail(message):
    print(f"spef_net_resistance: FAIL {message}", flush=True)
    sys.exit(1)


def net_resistance(path, pattern):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    units = re.search(r"^\*R_UNIT (\S+) (\S+)", text, re.M)
    if not units:
        fail(f"{path} has no *R_UNIT")
    scale = float(units.group(1)) * {"OHM": 1.0, "KOHM": 1000.0}[units.group(2).upper()]
    totals = {}
    for match in re.finditer(r"^\*D_NET (\S+) \S+(.*?)^\*END", text, re.M | re.S):
        name = match.group(1)
        name = names.get(name[1:], name) if name.startswith("*") else name
        if not re.search(pattern, name.replace("\\", "")):
            continue
        section = re.search(r"^\*RES(.*?)(?=^\*[A-Z])", match.group(2) + "\n*END", re.M | re.S)
        total = 0.0
        if section:
            for line in section.group(1).strip().splitlines():
                fields = line.split()
                if len(fields) >= 4:
                    total += float(fields[3])
        totals[name.replace("\\", "")] = total * scale
    return totals


if len(sys.argv) < 5:
    fail("usage: spef_net_resistance.py LIMIT_PCT PATTERN NAME=SPEF NAME=SPEF ...")
limit = float(sys.argv[1])
pattern = sys.argv[2]
columns = [argument.split("=", 1) for argument in sys.argv[3:]]
tables = [(name, net_resistance(path, pattern)) for name, path in columns]
nets = sorted(set().union(*[table.keys() for _, table in tables]))
if not nets:
    fail(f"no net matches {pattern}")
print("spef_net_resistance: net " + " ".join(name for name, _ in tables) + " (ohm), and the largest difference from " +
      tables[0][0])
misses = 0
for net in nets:
    values = [table.get(net) for _, table in tables]
    if None in values or values[0] <= 0.0:
        difference = None
    else:
        difference = max(abs(value - values[0]) / values[0] * 100.0 for value in values[1:])
    print(f"spef_net_resistance: {net} " + " ".join("missing" if value is None else f"{value:.1f}" for value in values) +
          (" no comparison" if difference is None else f" {difference:.1f}%"))
    if difference is None or difference > limit:
        misses += 1
if misses:
    print(f"spef_net_resistance: FAIL {misses} of {len(nets)} nets differ by more than {limit}% or lack a value")
    sys.exit(1)
print(f"spef_net_resistance: PASS {len(nets)} nets within {limit}%")
