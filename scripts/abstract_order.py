# Signal pin order of a block abstract against release 1.0's

import sys

SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("south", "east", "north", "west")
SHOWN = 5


def fail(message):
    print(f"abstract_order: FAIL {message}")
    sys.exit(1)


def units(word, where):
    try:
        return round(float(word) * 1000)
    except ValueError:
        fail(f"{where}: cannot parse '{word}' as a number")


def read_abstract(path):
    """Return the macro's size in nm and its signal pins, each with its direction and shapes."""
    size = None
    pins = {}
    pin = None
    name = None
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
                if size is not None or section is not None:
                    fail(f"{where}: a second macro {words[1]}")
                section = "macro"
            elif section == "macro":
                if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                    size = (units(words[1], where), units(words[3], where))
                elif keyword == "PIN" and len(words) == 2:
                    name = words[1]
                    pin = pins.setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": []})
                    section = "pin"
                elif keyword == "OBS":
                    section = "obs"
                elif keyword == "END" and len(words) == 2:
                    section = None
            elif section == "obs":
                if keyword == "END" and len(words) == 1:
                    section = "macro"
            elif section == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "PORT":
                    section = "port"
                    layer = None
                elif keyword == "END" and len(words) == 2 and words[1] == name:
                    section = "macro"
                elif keyword != "SHAPE":
                    fail(f"{where}: cannot parse '{line}' in pin {name}")
            elif section == "port":
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT" and len(words) == 5 and layer is not None:
                    pin["shapes"].append((layer,) + tuple(units(word, where) for word in words[1:]))
                elif keyword == "END" and len(words) == 1:
                    section = "pin"
                else:
                    fail(f"{where}: cannot parse '{line}' in a port of pin {name}")
    if size is None:
        fail(f"{path} holds no macro with a size")
    if section is not None:
        fail(f"{path} ends inside its macro")
    return size, {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}


def edge_of(name, pin, size, path):
    """Return the one edge that a pin's shapes touch, and its place along that edge in nm."""
    width, height = size
    touched = set()
    places = []
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        for edge, found in (("south", y1 == 0), ("north", y2 == height), ("west", x1 == 0), ("east", x2 == width)):
            if found:
                touched.add(edge)
                places.append((x1 + x2) / 2 if edge in ("south", "north") else (y1 + y2) / 2)
    if len(touched) != 1:
        fail(f"{path}: pin {name} touches {len(touched)} edges ({', '.join(sorted(touched)) or 'none'}), not one")
    return touched.pop(), sum(places) / len(places)


def edge_orders(size, pins, path):
    """Return each edge's signal pins sorted by place, from the west or the south, and each pin's place."""
    placed = {edge: [] for edge in EDGES}
    places = {}
    for name, pin in pins.items():
        if not pin["shapes"]:
            fail(f"{path}: pin {name} has no shape")
        edge, place = edge_of(name, pin, size, path)
        placed[edge].append((place, name))
        places[name] = (edge, place)
    orders = {}
    for edge, found in placed.items():
        found.sort()
        for (first, first_name), (second, second_name) in zip(found, found[1:]):
            if first == second:
                fail(f"{path}: pins {first_name} and {second_name} share the place {first / 1000:.3f} um on the {edge} edge")
        orders[edge] = [name for place, name in found]
    return orders, places


if len(sys.argv) != 3:
    fail("usage: abstract_order.py DERIVATIVE.lef RELEASE_1_0.lef")
derivative_path, reference_path = sys.argv[1:]
derivative_size, derivative_pins = read_abstract(derivative_path)
reference_size, reference_pins = read_abstract(reference_path)
for path, size, pins in ((derivative_path, derivative_size, derivative_pins),
                         (reference_path, reference_size, reference_pins)):
    print(f"abstract_order: {path}: {size[0] / 1000:.3f} by {size[1] / 1000:.3f} um, {len(pins)} signal pins")
misses = []

# Compare the signal pins and their directions
listing = [f"pin {name} of release 1.0 is missing" for name in sorted(set(reference_pins) - set(derivative_pins))]
listing += [f"pin {name} is not in release 1.0" for name in sorted(set(derivative_pins) - set(reference_pins))]
listing += [f"pin {name} is {derivative_pins[name]['direction']}, release 1.0 {reference_pins[name]['direction']}"
            for name in sorted(set(derivative_pins) & set(reference_pins))
            if derivative_pins[name]["direction"] != reference_pins[name]["direction"]]
if listing:
    print(f"abstract_order: MISS pin list: {len(listing)} differences")
    for line in listing[:SHOWN]:
        print(f"abstract_order:   {line}")
    misses.append("pin list")
else:
    print(f"abstract_order: pin list: the same {len(reference_pins)} signal pins and directions")

# Compare the sequence of pins along each edge
derivative_orders, derivative_places = edge_orders(derivative_size, derivative_pins, derivative_path)
reference_orders, reference_places = edge_orders(reference_size, reference_pins, reference_path)
for edge in EDGES:
    ours = derivative_orders[edge]
    theirs = reference_orders[edge]
    moved = sum(derivative_places[name][1] != reference_places[name][1] for name in ours if name in reference_places)
    if ours == theirs:
        print(f"abstract_order: {edge} edge: {len(ours)} pins in release 1.0's order, {moved} of them at new places")
        continue
    misses.append(f"{edge} edge")
    print(f"abstract_order: MISS {edge} edge: {len(ours)} pins, release 1.0 {len(theirs)}, not in release 1.0's order")
    elsewhere = [name for name in ours if name in reference_places and reference_places[name][0] != edge]
    for name in elsewhere[:SHOWN]:
        print(f"abstract_order:   {name} is on the {edge} edge, release 1.0 on the {reference_places[name][0]}")
    shown = 0
    for index, (name, expected) in enumerate(zip(ours, theirs)):
        if name != expected and shown < SHOWN:
            print(f"abstract_order:   pin {index + 1} along the {edge} edge is {name}, release 1.0 {expected}")
            shown += 1
if misses:
    fail(f"{', '.join(misses)} unlike release 1.0's")
print("abstract_order: PASS every edge holds release 1.0's signal pins in release 1.0's order")
