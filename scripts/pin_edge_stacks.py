#!/usr/bin/env python3
# Via stacks at the macros' pin edges

import argparse
import hashlib
import os
import re
import sys
from collections import Counter

PAD_LAYER = "M4"
SUPPLY_USES = ("POWER", "GROUND")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
DEF_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
                "SCANCHAINS", "GROUPS", "BEGINEXT")
WIRING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD")
ELEMENT_OPTIONS = ("SHAPE", "STYLE", "MASK")
LOOKAHEAD = 2000
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')


class Unreadable(Exception):
    pass


def say(message):
    print(f"pin_edge_stacks: {message}", flush=True)


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith("#")]


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def boxes_overlap(first, second):
    return overlap(first[0], first[2], second[0], second[2]) > 0 and overlap(first[1], first[3], second[1], second[3]) > 0


def orient_point(orient, x, y, width, height):
    # Map a point of the LEF frame to the placed frame, whose lower left corner is the origin
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def orient_box(orient, box, width, height, origin=(0, 0)):
    x1, y1 = orient_point(orient, box[0], box[1], width, height)
    x2, y2 = orient_point(orient, box[2], box[3], width, height)
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def orient_via_box(orient, box):
    # Rotate about the via's own origin
    return orient_box(orient, box, 0, 0)


# LEF reading

class Macro:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.size = None
        self.origin = (0.0, 0.0)
        self.signal_pins = []
        self.supply = {}


def lef_block_end(tokens, start, name):
    index = start
    while index < len(tokens) - 1:
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
        index += 1
    raise Unreadable(f"no END {name}")


def lef_statement(tokens, index):
    end = index
    while tokens[end] != ";":
        end += 1
    return tokens[index:end], end + 1


def lef_numbers(values, count, what):
    try:
        numbers = [float(value) for value in values[:count]]
    except ValueError:
        raise Unreadable(f"{what}: {' '.join(values)}")
    if len(numbers) != count:
        raise Unreadable(f"{what}: {' '.join(values)}")
    return numbers


def lef_shapes(tokens, index, end_name=None):
    # Collect the RECT and POLYGON boxes of a PORT or VIA body by layer, up to END
    shapes = []
    layer = None
    while True:
        token = tokens[index]
        if token == "END" and (end_name is None or tokens[index + 1] == end_name):
            return shapes, index
        statement, index = lef_statement(tokens, index)
        keyword = statement[0]
        values = [value for value in statement[1:] if value != "ITERATE"]
        if values and values[0] == "MASK":
            values = values[2:]
        if keyword == "LAYER":
            layer = values[0]
        elif keyword == "RECT":
            numbers = lef_numbers(values, 4, "RECT")
            shapes.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                   max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
        elif keyword == "POLYGON":
            numbers = lef_numbers(values, len(values), "POLYGON")
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                         "PATTERN"):
            raise Unreadable(f"generated LEF via ({keyword}) is not read")
        elif keyword == "VIA":
            raise Unreadable("via in a PORT is not read")


def read_pin(tokens, index, name, macro):
    end = lef_block_end(tokens, index, name)
    use = "SIGNAL"
    shapes = []
    while index < end:
        if tokens[index] == "PORT":
            port, index = lef_shapes(tokens, index + 1)
            shapes.extend(port)
            index += 1
            continue
        statement, index = lef_statement(tokens, index)
        if statement[0] == "USE":
            use = statement[1]
    if use in SUPPLY_USES:
        macro.supply[name] = [box for layer, box in shapes if layer == PAD_LAYER]
    elif use in ("SIGNAL", "CLOCK", "ANALOG", "SCAN", "RESET", "TIEOFF"):
        macro.signal_pins.extend((name, layer, box) for layer, box in shapes)
    return end + 2


def read_macro(tokens, index, name):
    macro = Macro(name)
    end = lef_block_end(tokens, index, name)
    while index < end:
        token = tokens[index]
        if token == "PIN":
            index = read_pin(tokens, index + 2, tokens[index + 1], macro)
        elif token == "OBS":
            while tokens[index] != "END":
                index += 1
            index += 1
        elif token == "DENSITY":
            index = tokens.index("END", index) + 1
        else:
            statement, index = lef_statement(tokens, index)
            if statement[0] == "CLASS":
                macro.block = statement[1] == "BLOCK"
            elif statement[0] == "SIZE":
                macro.size = tuple(lef_numbers([statement[1], statement[3]], 2, "SIZE"))
            elif statement[0] == "ORIGIN":
                macro.origin = tuple(lef_numbers(statement[1:], 2, "ORIGIN"))
    if macro.size is None:
        raise Unreadable(f"macro {name} has no SIZE")
    return macro, end + 2


def read_lef(path, macros, vias, layers):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "END" and tokens[index + 1] == "LIBRARY":
            return
        if token == "MACRO":
            macro, index = read_macro(tokens, index + 2, tokens[index + 1])
            macros[macro.name] = macro
        elif token == "LAYER":
            name = tokens[index + 1]
            end = lef_block_end(tokens, index + 2, name)
            body = tokens[index + 2:end]
            if "TYPE" in body:
                layers.append((name, body[body.index("TYPE") + 1]))
            index = end + 2
        elif token == "VIA":
            name = tokens[index + 1]
            start = index + 2
            if tokens[start] in ("DEFAULT", "Default", "default", "GENERATED"):
                start += 1
            end = lef_block_end(tokens, start, name)
            try:
                shapes, _ = lef_shapes(tokens, start, name)
                vias[name] = shapes
            except Unreadable as error:
                vias[name] = Unreadable(f"LEF via {name}: {error}")
            index = end + 2
        elif token in ("VIARULE", "SITE", "NONDEFAULTRULE"):
            index = lef_block_end(tokens, index + 2, tokens[index + 1]) + 2
        elif token in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            index = lef_block_end(tokens, index + 1, token) + 2
        elif token == "BEGINEXT":
            index = lef_block_end(tokens, index + 1, "EXT") + 2
        else:
            _, index = lef_statement(tokens, index)


# DEF reading

class Def:
    def __init__(self, path):
        self.path = path
        self.sha256 = None
        self.units = None
        self.die = None
        self.parts = []
        self.texts = {}
        self.heads = {}


def read_def(path, keep=("VIAS", "COMPONENTS", "SPECIALNETS")):
    # Split the file into its sections and the text between them, hashing each and keeping the text of those asked for
    design = Def(path)
    whole = hashlib.sha256()
    section = None
    digest = hashlib.sha256()
    kept = []
    outside = 0
    with open(path, "rb") as handle:
        for raw in handle:
            whole.update(raw)
            line = raw.decode("ascii", "replace")
            words = line.split()
            if section is None:
                if words and words[0] in DEF_SECTIONS:
                    design.parts.append((f"text {outside}", digest.hexdigest()))
                    outside += 1
                    section = words[0]
                    digest = hashlib.sha256()
                    kept = [] if section in keep else None
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design.units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            digest.update(raw)
            if section is not None:
                if kept is not None:
                    kept.append(line)
                if words[:2] == ["END", section] or (section == "BEGINEXT" and words[:1] == ["ENDEXT"]):
                    design.parts.append((section, digest.hexdigest()))
                    if kept is not None:
                        design.heads[section] = kept[0].split()
                        design.texts[section] = "".join(kept[1:-1])
                    section = None
                    digest = hashlib.sha256()
    if section is not None:
        raise Unreadable(f"{path}: section {section} has no END")
    design.parts.append((f"text {outside}", digest.hexdigest()))
    design.sha256 = whole.hexdigest()
    if design.units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    for name in keep:
        if name not in design.texts:
            raise Unreadable(f"{path}: no {name} section")
    return design


def def_statements(text):
    statement = []
    for token in tokens_of(text):
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise Unreadable(f"statement without ';': {' '.join(statement[:12])}")


def def_int(token, what):
    if not re.fullmatch(r"-?\d+", token):
        raise Unreadable(f"{what}: '{token}' is not an integer")
    return int(token)


def generated_via_shapes(name, words):
    # Build the pads of a via given by a via rule, from its cut array, enclosures and offsets
    values = {}
    index = 0
    while index < len(words):
        if words[index] == "+":
            values[words[index + 1]] = []
            key = words[index + 1]
            index += 2
        else:
            values[key].append(words[index])
            index += 1
    if "LAYERS" not in values or "CUTSIZE" not in values:
        raise Unreadable(f"via {name}: neither RECT shapes nor a complete via rule")
    bottom, cut, top = values["LAYERS"]
    cut_x, cut_y = (def_int(word, name) for word in values["CUTSIZE"])
    space_x, space_y = (def_int(word, name) for word in values.get("CUTSPACING", ["0", "0"]))
    enclosure = [def_int(word, name) for word in values.get("ENCLOSURE", ["0"] * 4)]
    rows, columns = (def_int(word, name) for word in values.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (def_int(word, name) for word in values.get("ORIGIN", ["0", "0"]))
    offset = [def_int(word, name) for word in values.get("OFFSET", ["0"] * 4)]
    if "PATTERN" in values:
        raise Unreadable(f"via {name}: cut PATTERN is not read")
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    shapes = []
    for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
            (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
            (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        center_x, center_y = origin_x + shift_x, origin_y + shift_y
        half_x, half_y = array_x / 2 + enclosure_x, array_y / 2 + enclosure_y
        shapes.append((layer, (center_x - half_x, center_y - half_y, center_x + half_x, center_y + half_y)))
    shapes.append((cut, (origin_x - array_x / 2, origin_y - array_y / 2, origin_x + array_x / 2,
                         origin_y + array_y / 2)))
    return shapes


def read_def_vias(text):
    vias = {}
    for statement in def_statements(text):
        if statement[0] != "-":
            raise Unreadable(f"VIAS: {' '.join(statement[:8])}")
        name, words = statement[1], statement[2:]
        shapes = []
        index = 0
        rect_seen = False
        while index < len(words):
            if words[index:index + 2] == ["+", "RECT"]:
                rect_seen = True
                layer = words[index + 2]
                rest = words[index + 3:]
                if rest[0] == "+" and rest[1] == "MASK":
                    rest = rest[2:]
                x1, y1, x2, y2 = (def_int(word, name) for word in (rest[1], rest[2], rest[5], rest[6]))
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 3 + (2 if words[index + 3] == "+" else 0) + 8
            elif words[index:index + 2] == ["+", "POLYGON"]:
                raise Unreadable(f"via {name}: POLYGON is not read")
            else:
                index += 1
        vias[name] = shapes if rect_seen else generated_via_shapes(name, words)
    return vias


def read_components(text, macros, units):
    instances = []
    for statement in def_statements(text):
        if statement[0] != "-":
            raise Unreadable(f"COMPONENTS: {' '.join(statement[:8])}")
        name, master = statement[1], statement[2]
        if master not in macros or not macros[master].block:
            continue
        place = None
        for index, word in enumerate(statement):
            if word == "+" and statement[index + 1] in ("PLACED", "FIXED", "COVER"):
                words = statement[index + 2:index + 7]
                if words[0] != "(" or words[3] != ")" or words[4] not in ORIENTATIONS:
                    raise Unreadable(f"component {name}: {' '.join(words)}")
                place = (def_int(words[1], name), def_int(words[2], name), words[4])
        if place is None:
            raise Unreadable(f"block {name} ({master}) is not placed")
        instances.append(Instance(name, macros[master], place, units))
    return instances


class Instance:
    def __init__(self, name, macro, place, units):
        self.name = name
        self.macro = macro
        self.x, self.y, self.orient = place
        self.units = units
        width, height = (round(value * units) for value in macro.size)
        if self.orient in ("E", "W", "FE", "FW"):
            self.box = (self.x, self.y, self.x + height, self.y + width)
        else:
            self.box = (self.x, self.y, self.x + width, self.y + height)

        def placed(box):
            shift_x, shift_y = macro.origin
            lef = (box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y)
            return orient_box(self.orient, tuple(round(value * units) for value in lef), width, height,
                              (self.x, self.y))

        self.pins = [(pin, placed(box)) for pin, layer, box in macro.signal_pins]
        self.rows = {net: [placed(box) for box in boxes] for net, boxes in macro.supply.items()}
        self.edges = {}
        for edge, axis, line in (("left", 0, self.box[0]), ("right", 2, self.box[2]),
                                 ("bottom", 1, self.box[1]), ("top", 3, self.box[3])):
            touching = [(pin, box) for pin, box in self.pins if box[axis] == line]
            if touching:
                self.edges[edge] = touching


def edge_geometry(instance, edge, pad):
    # Return the distance of a pad to the edge line and whether it lies within the macro's span along the edge
    box = instance.box
    if edge in ("left", "right"):
        line, low, high, span = (box[0] if edge == "left" else box[2]), pad[0], pad[2], (box[1], box[3], pad[1], pad[3])
    else:
        line, low, high, span = (box[1] if edge == "bottom" else box[3]), pad[1], pad[3], (box[0], box[2], pad[0], pad[2])
    if low >= line:
        distance = low - line
    elif high <= line:
        distance = line - high
    else:
        distance = 0
    return distance, overlap(span[2], span[3], span[0], span[1]) > 0


def pins_on_track(instance, edge, pad):
    axis = 1 if edge in ("left", "right") else 0
    return [pin for pin, box in instance.edges[edge] if overlap(box[axis], box[axis + 2], pad[axis], pad[axis + 2]) > 0]


# Special wiring

class Element:
    def __init__(self, net, words):
        self.net = net
        self.words = tuple(words)
        self.vias = []


def split_special_net(statement):
    # Cut a special net into its header words and its wiring elements, keeping every word
    if statement[0] != "-" or len(statement) < 2:
        raise Unreadable(f"SPECIALNETS: {' '.join(statement[:8])}")
    net = statement[1]
    header = []
    elements = []
    current = None
    index = 2
    while index < len(statement):
        word = statement[index]
        if word == "+" and index + 1 < len(statement):
            keyword = statement[index + 1]
            if keyword in WIRING_KEYWORDS:
                shield = 1 if keyword == "SHIELD" else 0
                header.extend(statement[index:index + 2 + shield])
                current = []
                elements.append(current)
                index += 2 + shield
                continue
            if keyword in ("RECT", "POLYGON", "VIA"):
                current = ["+", keyword]
                elements.append(current)
                index += 2
                continue
            if current is not None and keyword in ELEMENT_OPTIONS:
                current.extend(statement[index:index + 3])
                index += 3
                continue
            current = None
        if word == "NEW" and current is not None:
            current = []
            elements.append(current)
            index += 1
            continue
        if current is None:
            header.append(word)
        else:
            current.append(word)
        index += 1
    return net, header, [Element(net, words) for words in elements]


def parse_element(element):
    # Place each via of a path at the point before it, resolving '*' against the previous point
    words = list(element.words)
    if words[:2] == ["+", "RECT"] or words[:2] == ["+", "POLYGON"]:
        return
    if words[:2] == ["+", "VIA"]:
        raise Unreadable(f"{element.net}: '+ VIA' special wiring is not read")
    words = [word for index, word in enumerate(words)
             if not (word == "+" or (index > 0 and words[index - 1] == "+"))
             and not (index > 1 and words[index - 2] == "+" and words[index - 1] in ELEMENT_OPTIONS)]
    if len(words) < 2:
        raise Unreadable(f"{element.net}: element '{' '.join(element.words)}'")
    element.layer = words[0]
    def_int(words[1], element.net)
    point = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise Unreadable(f"{element.net}: point in '{' '.join(element.words)}'")
            x = point[0] if values[0] == "*" and point else def_int(values[0], element.net)
            y = point[1] if values[1] == "*" and point else def_int(values[1], element.net)
            point = (x, y)
            index = close + 1
        elif word == "MASK":
            index += 2
        else:
            if point is None:
                raise Unreadable(f"{element.net}: via {word} before any point")
            orient = "N"
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                orient = words[index]
                index += 1
            places = [point]
            if index < len(words) and words[index] == "DO":
                count_x, count_y = def_int(words[index + 1], word), def_int(words[index + 3], word)
                step_x, step_y = def_int(words[index + 5], word), def_int(words[index + 6], word)
                places = [(point[0] + column * step_x, point[1] + row * step_y)
                          for column in range(count_x) for row in range(count_y)]
                index += 7
            for place in places:
                element.vias.append((word, orient, place))


def connect_supply(instances, nets):
    # Name each supply row by the special net that its pin joins, from the nets' ( instance pin ) lists
    for instance in instances:
        rows = {}
        for pin, boxes in instance.rows.items():
            joined = []
            for net, header, elements in nets:
                words = header[:header.index("+")] if "+" in header else header
                for index in range(len(words) - 3):
                    if words[index] == "(" and words[index + 3] == ")" and words[index + 1] in ("*", instance.name) \
                            and words[index + 2] == pin:
                        joined.append(net)
            if len(set(joined)) != 1:
                raise Unreadable(f"{instance.name} pin {pin} joins special nets {sorted(set(joined)) or 'none'}")
            rows[joined[0]] = boxes
        instance.rows = rows


def read_special_nets(text):
    nets = []
    for statement in def_statements(text):
        net, header, elements = split_special_net(statement)
        for element in elements:
            parse_element(element)
        nets.append((net, header, elements))
    return nets


# Stack listing

class Stack:
    def __init__(self, net, via, place, pad, element):
        self.net = net
        self.via = via
        self.place = place
        self.pad = pad
        self.element = element


def pad_vias(vias, layer_order):
    # Keep the vias whose lowest routing layer is the pad layer, with the bounding box of their pad shapes
    pads = {}
    for name, shapes in vias.items():
        if isinstance(shapes, Exception):
            pads[name] = shapes
            continue
        metals = [layer for layer, box in shapes if layer in layer_order]
        if not metals:
            continue
        if min(metals, key=layer_order.index) != PAD_LAYER:
            continue
        boxes = [box for layer, box in shapes if layer == PAD_LAYER]
        pads[name] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                      max(box[2] for box in boxes), max(box[3] for box in boxes))
    return pads


def collect_stacks(nets, pads, all_vias):
    stacks = []
    for net, header, elements in nets:
        for element in elements:
            for via, orient, place in element.vias:
                if via not in all_vias:
                    raise Unreadable(f"{net}: via {via} is defined neither in the DEF nor in a LEF")
                pad = pads.get(via)
                if pad is None:
                    continue
                if isinstance(pad, Exception):
                    raise pad
                box = orient_via_box(orient, pad)
                stacks.append(Stack(net, via, place, (place[0] + box[0], place[1] + box[1],
                                                              place[0] + box[2], place[1] + box[3]), element))
    return stacks


def um(value, units):
    return f"{value / units:.3f}"


def nm(value, units):
    return f"{value * 1000 / units:g}"


def row_of(instance, net, pad):
    for index, row in enumerate(instance.rows.get(net, [])):
        if boxes_overlap(row, pad):
            return index
    return None


def narrow_pad(stack, instance, units):
    # The deck's M4.W.3 flags a vertical edge of an M4 shape under 481 nm wide whose height is 48 to 480 nm in
    # steps of 48 nm, which a stack's pad alone over a macro's supply row breaks where it is cut short
    width = stack.pad[2] - stack.pad[0]
    height = stack.pad[3] - stack.pad[1]
    steps = height * 1000 / (48 * units)
    return (width * 1000 < 481 * units and 1 <= steps <= 10 and abs(steps - round(steps)) < 1e-9
            and boxes_overlap(instance.box, stack.pad))


def list_stacks(instances, stacks, zone, narrow=False):
    listed = []
    nearest = {}
    for instance in instances:
        for edge in instance.edges:
            nearest[(instance.name, edge)] = None
            for stack in stacks:
                distance, within = edge_geometry(instance, edge, stack.pad)
                if not within:
                    continue
                best = nearest[(instance.name, edge)]
                if best is None or distance < best[0]:
                    nearest[(instance.name, edge)] = (distance, stack)
                if distance < zone or (narrow and narrow_pad(stack, instance, instance.units)):
                    listed.append((instance, edge, stack, distance))
    return listed, nearest


def report(design, macros, instances, stacks, zone_nm, output, narrow=False):
    units = design.units
    zone = zone_nm * units / 1000
    listed, nearest = list_stacks(instances, stacks, zone, narrow)
    lines = [f"# pin edge stacks of {design.path}",
             f"# sha256 {design.sha256}",
             f"# zone {zone_nm:g} nm from a signal pin edge, pads on {PAD_LAYER}"]
    if narrow:
        lines.append("# also every pad over a macro under 481 nm wide and 48 to 480 nm tall in steps of 48 nm")
    for macro in sorted({instance.macro.name for instance in instances}):
        lef = macros[macro]
        supply = ", ".join(f"{net} {len(rows)} rows" for net, rows in lef.supply.items())
        lines.append(f"# macro {macro} {lef.size[0]:.3f} x {lef.size[1]:.3f} um, {len(lef.signal_pins)} signal pin "
                     f"shapes, {supply}")
    for instance in instances:
        edges = []
        for edge in instance.edges:
            axis = 0 if edge in ("left", "right") else 1
            line = instance.box[{"left": 0, "right": 2, "bottom": 1, "top": 3}[edge]]
            edges.append(f"{edge} at {'x' if axis == 0 else 'y'} {um(line, units)} ({len(instance.edges[edge])} pins)")
        lines.append(f"# instance {instance.name} {instance.macro.name} {instance.orient} at "
                     f"{um(instance.x, units)} {um(instance.y, units)}, pin edge {', '.join(edges) or 'none'}")
    lines.append("# stack <instance> <edge> <net> <row> <x_um> <y_um> <via> <pad_xmin_um> <pad_xmax_um> <distance_nm>")

    listed_ids = set()
    tracks = []
    for instance, edge, stack, distance in listed:
        row = row_of(instance, stack.net, stack.pad)
        lines.append(f"stack {instance.name} {edge} {stack.net} {'-' if row is None else row} "
                     f"{um(stack.place[0], units)} {um(stack.place[1], units)} {stack.via} "
                     f"{um(stack.pad[0], units)} {um(stack.pad[2], units)} {nm(distance, units)}")
        listed_ids.add(id(stack))
        for pin in pins_on_track(instance, edge, stack.pad):
            tracks.append(f"track {instance.name} {edge} {stack.net} {um(stack.place[0], units)} "
                          f"{um(stack.place[1], units)} {pin}")
    lines.extend(tracks)

    # Summarize each pin edge
    for instance in instances:
        for edge in instance.edges:
            here = [(stack, distance) for owner, side, stack, distance in listed
                    if owner is instance and side == edge]
            marked = sum(1 for stack, distance in here if pins_on_track(instance, edge, stack.pad))
            best = nearest[(instance.name, edge)]
            closest = "none" if best is None else (f"{nm(best[0], units)} nm ({best[1].net} {best[1].via} at "
                                                  f"{um(best[1].place[0], units)} {um(best[1].place[1], units)})")
            minimum = min((distance for stack, distance in here), default=None)
            lines.append(f"edge {instance.name} {edge} listed {len(here)} on_pin_track {marked} "
                         f"min_nm {'-' if minimum is None else nm(minimum, units)} nearest {closest}")

    # Count the stacks of each supply row before and after
    failures = []
    thin = []
    touched = []
    bins = {}
    for stack in stacks:
        for key in range(int(stack.pad[1] // units), int(stack.pad[3] // units) + 1):
            bins.setdefault((stack.net, key), []).append(stack)
    for instance in instances:
        for net, rows in instance.rows.items():
            for index, row in enumerate(rows):
                near = {id(stack): stack for key in range(int(row[1] // units), int(row[3] // units) + 1)
                        for stack in bins.get((net, key), [])}
                meeting = [stack for stack in near.values() if boxes_overlap(row, stack.pad)]
                before = len(meeting)
                after = sum(1 for stack in meeting if id(stack) not in listed_ids)
                note = ""
                if before < 2:
                    note = " below 2 in the base"
                    thin.append(f"{instance.name} {net} row {index} ({before})")
                # Fail only a row that the listed stacks take below two, since a thin row of the base stays as it is
                if after < 2 and after < before:
                    note += " FAIL"
                    failures.append(f"{instance.name} {net} row {index} keeps {after}")
                lines.append(f"row {instance.name} {net} {index} before {before} after {after}{note}")
                if after < before:
                    touched.append(after)

    lines.append(f"# {len(touched)} rows lose stacks, the fewest kept is {min(touched) if touched else '-'}")
    text = "\n".join(lines) + "\n"
    if output:
        with open(output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.stdout.flush()
    return listed, failures, thin, touched


# Edited DEF comparison

def compare_edited(base, edited, base_nets, edited_nets, listed):
    problems = []
    base_parts = [part for part in base.parts if part[0] != "SPECIALNETS"]
    edited_parts = [part for part in edited.parts if part[0] != "SPECIALNETS"]
    if [name for name, digest in base_parts] != [name for name, digest in edited_parts]:
        problems.append("the sections differ in name or order")
    else:
        for (name, digest), (_, other) in zip(base_parts, edited_parts):
            if digest != other:
                problems.append(f"{name} differs")

    if base.heads["SPECIALNETS"] != edited.heads["SPECIALNETS"]:
        problems.append("the SPECIALNETS count line differs")

    listed_elements = {}
    for instance, edge, stack, distance in listed:
        listed_elements.setdefault((stack.net, stack.element.words), set()).add(id(stack))

    removed = Counter()
    removed_keys = set()
    if [net for net, header, elements in base_nets] != [net for net, header, elements in edited_nets]:
        problems.append("the special nets differ in name or order")
    for (net, header, elements), (_, edited_header, edited_elements) in zip(base_nets, edited_nets):
        if header != edited_header:
            problems.append(f"{net}: the net's own words differ")
        # Walk both element lists in order. A run of base elements up to the next edited one counts as removed, and an
        # edited element not found in the next LOOKAHEAD base elements counts as changed, so that one edit is reported
        # once.
        base_index, position = 0, 0
        while base_index < len(elements) or position < len(edited_elements):
            if position == len(edited_elements):
                skipped = len(elements) - base_index
            elif base_index == len(elements):
                problems.append(f"{net}: element '{' '.join(edited_elements[position].words)}' is added")
                position += 1
                continue
            else:
                target = edited_elements[position].words
                skipped = next((offset for offset in range(min(LOOKAHEAD, len(elements) - base_index))
                                if elements[base_index + offset].words == target), None)
                if skipped is None:
                    problems.append(f"{net}: element '{' '.join(elements[base_index].words)}' is changed to "
                                    f"'{' '.join(target)}'")
                    base_index += 1
                    position += 1
                    continue
            for element in elements[base_index:base_index + skipped]:
                key = (net, element.words)
                if key in listed_elements and len(element.vias) == 1:
                    removed[(net, element.vias[0][0])] += 1
                    removed_keys.add(key)
                else:
                    problems.append(f"{net}: element '{' '.join(element.words)}' is missing")
            base_index += skipped + 1
            position += 1
    remaining = [entry for entry in listed if (entry[2].net, entry[2].element.words) not in removed_keys]
    return removed, remaining, problems


def main():
    flow_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description="List the M4 via stacks near the macros' signal pin edges.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", default=None,
                        help="macro LEF (repeatable, default the two register file macros of the kit)")
    parser.add_argument("--tech-lef", default=os.path.join(flow_lef, "asap7_tech_1x_201209.lef"))
    parser.add_argument("--zone-nm", type=float, default=64.0)
    parser.add_argument("--output", help="file for the list")
    parser.add_argument("--check", action="store_true", help="fail when any stack is listed")
    parser.add_argument("--edited", metavar="DEF2", help="edited DEF to compare against DEF")
    parser.add_argument("--complete", action="store_true", help="with --edited, fail when a listed stack remains")
    parser.add_argument("--narrow-pads", action="store_true",
                        help="also list the stacks over a macro whose pad breaks the deck's M4.W.3 on its own")
    args = parser.parse_args()
    lefs = args.lef or [os.path.join(flow_lef, name) for name in ("fakeregfile_128x64.lef", "fakeregfile_32x46.lef")]

    try:
        # Read the abstracts and the technology
        macros, lef_vias, layers = {}, {}, []
        for path in [args.tech_lef] + lefs:
            say(f"reading {path}")
            read_lef(path, macros, lef_vias, layers)
        layer_order = [name for name, kind in layers if kind in ("ROUTING", "MASTERSLICE")]
        if PAD_LAYER not in layer_order:
            raise Unreadable(f"{args.tech_lef} has no routing layer {PAD_LAYER}")
        blocks = [name for name, macro in macros.items() if macro.block]
        if not blocks:
            raise Unreadable("no CLASS BLOCK macro in the LEFs")

        # Read the layout and place its stacks
        say(f"reading {args.def_path}")
        design = read_def(args.def_path)
        vias = {name: shapes if isinstance(shapes, Exception) else
                [(layer, tuple(round(value * design.units) for value in box)) for layer, box in shapes]
                for name, shapes in lef_vias.items()}
        vias.update(read_def_vias(design.texts["VIAS"]))
        pads = pad_vias(vias, layer_order)
        instances = read_components(design.texts["COMPONENTS"], macros, design.units)
        if not instances:
            raise Unreadable(f"no instance of {', '.join(blocks)} in {args.def_path}")
        for instance in instances:
            if not instance.edges:
                raise Unreadable(f"{instance.name}: no signal pin lies on the macro's boundary")
        nets = read_special_nets(design.texts["SPECIALNETS"])
        connect_supply(instances, nets)
        stacks = collect_stacks(nets, pads, vias)
        say(f"{len(instances)} macros, {len(stacks)} {PAD_LAYER} via placements on "
            f"{', '.join(net for net, header, elements in nets)}")
        listed, failures, thin, touched = report(design, macros, instances, stacks, args.zone_nm, args.output,
                                                 args.narrow_pads)

        # Compare an edited layout
        if args.edited:
            say(f"reading {args.edited}")
            edited = read_def(args.edited, keep=("SPECIALNETS",))
            edited_nets = read_special_nets(edited.texts["SPECIALNETS"])
            removed, remaining, problems = compare_edited(design, edited, nets, edited_nets, listed)
    except (Unreadable, OSError, IndexError, ValueError) as error:
        say(f"FAIL, cannot read the inputs: {error}")
        return 1

    say(f"{len(listed)} stacks within {args.zone_nm:g} nm of a pin edge, {len(touched)} supply rows lose stacks, "
        f"the fewest kept is {min(touched) if touched else '-'}")
    for name in thin:
        say(f"note: {name} meets fewer than 2 stacks of its net in the base")

    if args.edited:
        for (net, via), count in sorted(removed.items()):
            say(f"removed {count} {via} on {net}")
        say(f"{sum(removed.values())} listed placements removed, {len(remaining)} listed stacks remain")
        if problems:
            for problem in problems[:20]:
                say(f"difference: {problem}")
            say(f"FAIL, {args.edited} differs from {args.def_path} in {len(problems)} other places")
            return 1
        if args.complete and remaining:
            say(f"FAIL, {len(remaining)} listed stacks remain in {args.edited}")
            return 1
        say(f"PASS, {args.edited} differs from {args.def_path} only by listed {PAD_LAYER} via placements")
        return 0

    if args.check:
        rule = f"within {args.zone_nm:g} nm of a pin edge" + (" or with a narrow pad" if args.narrow_pads else "")
        if listed:
            say(f"FAIL, {args.def_path}: {len(listed)} stacks {rule}")
            return 1
        say(f"PASS, {args.def_path}: no stack {rule}")
        return 0

    if failures:
        say(f"FAIL, {len(failures)} supply rows would keep fewer than 2 stacks: {'; '.join(failures)}")
        return 1
    say(f"PASS, every supply row keeps at least 2 stacks of its net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
