# Block abstract against the database

import re
import sys

TOLERANCE = 0.0015
BLOCKED = [f"M{number}" for number in range(1, 9)]


def fail(message):
    print(f"abstract_check: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: abstract_check.py ABSTRACT.lef DATABASE_PINS.txt")
lef_path, pins_path = sys.argv[1:]

# Read the database's die and pin shapes
die = None
database = {}
with open(pins_path) as source:
    for number, line in enumerate(source, 1):
        fields = line.split()
        if fields and fields[0] == "die" and len(fields) == 5:
            die = [float(value) for value in fields[1:]]
        elif fields and fields[0] == "pin" and len(fields) == 9:
            name, direction, use, layer = fields[1:5]
            entry = database.setdefault(name, {"direction": direction, "use": use, "shapes": []})
            entry["shapes"].append((layer, tuple(float(value) for value in fields[5:])))
        else:
            fail(f"{pins_path}:{number}: cannot parse '{line.strip()}'")
if die is None or not database:
    fail(f"{pins_path} has no die or no pins")
print(f"abstract_check: database has {len(database)} pins")

# Read the macro's pins and obstructions
macro = None
size = None
pins = {}
obstructions = {}
current = None
section = None
layer = None
with open(lef_path) as source:
    for number, raw in enumerate(source, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            current = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "END" and len(words) == 2 and section == "pin" and current is pins.get(words[1]):
            section = None
            current = None
        elif words[0] == "DIRECTION" and section == "pin":
            current["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            current["use"] = words[1]
        elif words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obs"):
            if len(words) != 5:
                fail(f"{lef_path}:{number}: cannot parse '{line}'")
            box = tuple(float(value) for value in words[1:])
            if section == "pin":
                current["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
if macro != "heathfield":
    fail(f"{lef_path} holds macro {macro}, not heathfield")
print(f"abstract_check: abstract has {len(pins)} pins, obstructions on {' '.join(obstructions)}")

# Check the outline
errors = []
if size is None or abs(size[0] - (die[2] - die[0])) > TOLERANCE or abs(size[1] - (die[3] - die[1])) > TOLERANCE:
    errors.append(f"size {size} is not the die {die}")


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    remaining = list(second)
    for layer, box in first:
        match = next((other for other in remaining if other[0] == layer and
                      all(abs(a - b) <= TOLERANCE for a, b in zip(box, other[1]))), None)
        if match is None:
            return False
        remaining.remove(match)
    return True


# Check each pin's direction, use, layers and shapes
for name in sorted(set(database) - set(pins)):
    errors.append(f"pin {name} of the database is missing")
for name in sorted(set(pins) - set(database)):
    errors.append(f"pin {name} is not in the database")
for name in sorted(set(pins) & set(database)):
    lef, db = pins[name], database[name]
    if lef["direction"] != db["direction"]:
        errors.append(f"pin {name} is {lef['direction']}, the database says {db['direction']}")
    expected_use = {"POWER": "POWER", "GROUND": "GROUND"}.get(db["use"], "SIGNAL")
    if lef["use"] != expected_use:
        errors.append(f"pin {name} has USE {lef['use']}, not {expected_use}")
    if not same_shapes(lef["shapes"], db["shapes"]):
        errors.append(f"pin {name} has shapes {lef['shapes'][:3]}, the database {db['shapes'][:3]}")

# Check the supply straps
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    entry = pins.get(name)
    if entry is None or entry["use"] != use:
        errors.append(f"no {name} pin with USE {use}")
        continue
    layers = sorted({layer for layer, _ in entry["shapes"]})
    if layers != ["M9"]:
        errors.append(f"{name} pin shapes lie on {layers}, not on M9 alone")
    print(f"abstract_check: {name} USE {use}, {len(entry['shapes'])} straps on {' '.join(layers)}")

# Check the obstructions cover the die on M1 to M8 and leave M9 free
for layer in BLOCKED:
    boxes = obstructions.get(layer, [])
    if not any(box[0] <= die[0] + TOLERANCE and box[1] <= die[1] + TOLERANCE and
               box[2] >= die[2] - TOLERANCE and box[3] >= die[3] - TOLERANCE for box in boxes):
        errors.append(f"no obstruction over the die on {layer}")
if "M9" in obstructions:
    errors.append("M9 is obstructed, which hides the supply straps")

# Report the pin layers by side
sides = {}
for name, entry in database.items():
    if entry["use"] in ("POWER", "GROUND"):
        continue
    layer, box = entry["shapes"][0]
    side = ("south" if box[1] <= die[1] + TOLERANCE else "north" if box[3] >= die[3] - TOLERANCE else
            "west" if box[0] <= die[0] + TOLERANCE else "east" if box[2] >= die[2] - TOLERANCE else "inside")
    sides.setdefault((side, layer), 0)
    sides[(side, layer)] += 1
for (side, layer), count in sorted(sides.items()):
    print(f"abstract_check: {count} signal pins on the {side} edge on {layer}")

for error in errors[:40]:
    print(f"abstract_check: MISS {error}")
if errors:
    fail(f"{len(errors)} differences")
print("abstract_check: PASS")
