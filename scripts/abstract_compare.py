# Block abstract against a released abstract

import argparse
import sys

SUPPLY_USES = ("POWER", "GROUND")
SHOWN = 5


def fail(message):
    print(f"abstract_compare: FAIL {message}")
    sys.exit(1)


def units(word, where):
    try:
        return round(float(word) * 1000)
    except ValueError:
        fail(f"{where}: cannot parse '{word}' as a number")


def read_abstract(path):
    """Return the macro's name, size, origin and pins, each pin with its direction, use and sorted shapes in nm."""
    macro = None
    size = None
    origin = (0, 0)
    pins = {}
    pin = None
    layer = None
    section = None
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with source:
        for number, raw in enumerate(source, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            where = f"{path}:{number}"
            words = line.rstrip(";").split()
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    fail(f"{where}: a second macro {words[1]}")
                macro = words[1]
                section = "macro"
            elif section is None:
                continue
            elif section == "obs":
                if keyword == "END" and len(words) == 1:
                    section = "macro"
            elif section == "macro":
                if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    size = (units(words[1], where), units(words[3], where))
                elif keyword == "ORIGIN" and len(words) == 3:
                    origin = (units(words[1], where), units(words[2], where))
                elif keyword == "PIN" and len(words) == 2:
                    pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
                    pin_name = words[1]
                    section = "pin"
                elif keyword == "OBS":
                    section = "obs"
                elif keyword == "END" and len(words) == 2 and words[1] == macro:
                    section = None
                elif keyword not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                    fail(f"{where}: cannot parse '{line}' in macro {macro}")
            elif section == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "PORT":
                    section = "port"
                    layer = None
                elif keyword == "END" and len(words) == 2 and words[1] == pin_name:
                    section = "macro"
                elif keyword not in ("SHAPE",):
                    fail(f"{where}: cannot parse '{line}' in pin {pin_name}")
            elif section == "port":
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and len(words) == 5 and layer is not None:
                    pin["shapes"].append((layer,) + tuple(units(word, where) for word in words[1:]))
                elif keyword == "END" and len(words) == 1:
                    section = "pin"
                else:
                    fail(f"{where}: cannot parse '{line}' in a port of pin {pin_name}")
    if macro is None or size is None:
        fail(f"{path} holds no macro with a size")
    if section is not None:
        fail(f"{path} ends inside macro {macro}")
    for pin in pins.values():
        pin["shapes"].sort()
    return macro, size, origin, pins


def microns(value):
    return f"{value / 1000:.3f}"


def box(shape):
    return f"{shape[0]} ({', '.join(microns(value) for value in shape[1:])})"


def straps(shapes):
    """Describe each layer's straps by count, width, pitch and the offset of the first, all in um."""
    found = []
    for layer in sorted({shape[0] for shape in shapes}):
        boxes = [shape[1:] for shape in shapes if shape[0] == layer]
        vertical = sum(x2 - x1 < y2 - y1 for x1, y1, x2, y2 in boxes) * 2 >= len(boxes)
        starts = sorted(x1 if vertical else y1 for x1, y1, x2, y2 in boxes)
        widths = sorted({(x2 - x1) if vertical else (y2 - y1) for x1, y1, x2, y2 in boxes})
        pitches = sorted({second - first for first, second in zip(starts, starts[1:])})
        found.append(f"{layer} {len(boxes)} {'vertical' if vertical else 'horizontal'} straps, "
                     f"width {'/'.join(microns(width) for width in widths)}, "
                     f"pitch {'/'.join(microns(pitch) for pitch in pitches) or '-'}, first at {microns(starts[0])}")
    return "; ".join(found) or "no shapes"


def overlap(first, second):
    return (first[0] == second[0] and min(first[3], second[3]) > max(first[1], second[1]) and
            min(first[4], second[4]) > max(first[2], second[2]))


def shape_differences(name, grade_shapes, reference_shapes):
    """List the shapes that only one abstract holds."""
    remaining = list(reference_shapes)
    extra = []
    for shape in grade_shapes:
        if shape in remaining:
            remaining.remove(shape)
        else:
            extra.append(shape)
    found = [f"{name} has {box(shape)}, which {reference_name} lacks" for shape in extra]
    found += [f"{name} lacks {box(shape)} of {reference_name}" for shape in remaining]
    return found


parser = argparse.ArgumentParser(description="Compare a block abstract with a released one")
parser.add_argument("abstract", help="abstract to check")
parser.add_argument("reference_abstract", help="released abstract that it must equal")
parser.add_argument("--name", default="grade", help="what the abstract to check is, in the messages")
parser.add_argument("--reference", default="release 1.0", help="what the released abstract is, in the messages")
arguments = parser.parse_args()
grade_path, reference_path = arguments.abstract, arguments.reference_abstract
checked_name, reference_name = arguments.name, arguments.reference
print(f"abstract_compare: {checked_name} in {grade_path} against {reference_name} in {reference_path}")
grade = read_abstract(grade_path)
reference = read_abstract(reference_path)
for path, (macro, size, origin, pins) in ((grade_path, grade), (reference_path, reference)):
    signal = sum(pin["use"] not in SUPPLY_USES for pin in pins.values())
    print(f"abstract_compare: {path}: macro {macro}, size {microns(size[0])} by {microns(size[1])} um, "
          f"origin {microns(origin[0])} {microns(origin[1])}, {signal} signal pins, {len(pins) - signal} supply pins")
print("abstract_compare: obstructions are not compared, because routing inside the block may change")
differences = {}

# Compare the outline
outline = differences.setdefault("outline", [])
if grade[0] != reference[0]:
    outline.append(f"macro {grade[0]} is not {reference[0]}")
if grade[1] != reference[1]:
    outline.append(f"size {microns(grade[1][0])} by {microns(grade[1][1])} um is not "
                   f"{microns(reference[1][0])} by {microns(reference[1][1])} um")
if grade[2] != reference[2]:
    outline.append(f"origin {microns(grade[2][0])} {microns(grade[2][1])} is not "
                   f"{microns(reference[2][0])} {microns(reference[2][1])}")

# Compare the set of pins with their direction and use
grade_pins, reference_pins = grade[3], reference[3]
listing = differences.setdefault("pin list", [])
for name in sorted(set(reference_pins) - set(grade_pins)):
    listing.append(f"pin {name} of {reference_name} is missing")
for name in sorted(set(grade_pins) - set(reference_pins)):
    listing.append(f"pin {name} is not in {reference_name}")
for name in sorted(set(grade_pins) & set(reference_pins)):
    for field in ("direction", "use"):
        if grade_pins[name][field] != reference_pins[name][field]:
            listing.append(f"pin {name} has {field.upper()} {grade_pins[name][field]}, "
                           f"{reference_name} {reference_pins[name][field]}")

# Compare every shape of each signal pin
common = sorted(set(grade_pins) & set(reference_pins))
signal = differences.setdefault("signal pins", [])
signal_names = [name for name in common if reference_pins[name]["use"] not in SUPPLY_USES]
for name in signal_names:
    signal += shape_differences(name, grade_pins[name]["shapes"], reference_pins[name]["shapes"])
print(f"abstract_compare: {len(signal_names)} signal pins compared shape by shape")

# Compare every strap of each supply pin
supply = differences.setdefault("supply pins", [])
supply_names = [name for name in common if reference_pins[name]["use"] in SUPPLY_USES]
for name in ("VDD", "VSS"):
    if name not in supply_names:
        supply.append(f"{name} is no supply pin of both abstracts")
for name in supply_names:
    print(f"abstract_compare: {name} {checked_name}: {straps(grade_pins[name]['shapes'])}")
    print(f"abstract_compare: {name} {reference_name}: {straps(reference_pins[name]['shapes'])}")
    supply += shape_differences(name, grade_pins[name]["shapes"], reference_pins[name]["shapes"])
for name in supply_names:
    for other in supply_names:
        if other == name:
            continue
        landed = [shape for shape in grade_pins[name]["shapes"] if any(overlap(shape, theirs)
                  for theirs in reference_pins[other]["shapes"])]
        if landed:
            supply.insert(0, f"{len(landed)} {name} shapes overlap {other} shapes of {reference_name}, "
                             f"where the chip's {other} vias would land on {name}")

# Report the first differences of each class
failed = []
for name, found in differences.items():
    if not found:
        print(f"abstract_compare: {name}: equal")
        continue
    failed.append(name)
    print(f"abstract_compare: MISS {name}: {len(found)} differences")
    for line in found[:SHOWN]:
        print(f"abstract_compare:   {line}")
if failed:
    fail(f"{', '.join(failed)} differ from {reference_name}")
print(f"abstract_compare: PASS outline, pins, {len(signal_names)} signal pins and {len(supply_names)} supply pins "
      f"of {checked_name} equal to {reference_name}")
