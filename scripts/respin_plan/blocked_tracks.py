#!/usr/bin/env python3
"""Routing tracks over each macro blocked by the supply wiring."""

import argparse
import collections
import re
import sys

LAYERS = ("M5", "M6", "M7")


def fail(message):
    print(f"blocked_tracks: FAIL {message}")
    sys.exit(1)


# Read layer rules and the fixed vias from the technology LEF
def read_tech(path, dbu):
    layers = {}
    vias = {}
    layer = via = via_layer = None
    in_table = False
    with open(path) as source:
        for raw in source:
            words = raw.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
                layers[layer] = {"direction": None, "width": None, "table": []}
                in_table = False
                continue
            if words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = collections.defaultdict(list)
                continue
            if words[0] == "END" and len(words) == 2:
                if via is not None and words[1] == via:
                    via = via_layer = None
                elif layer is not None and words[1] == layer:
                    layer = None
                continue
            if via is not None:
                if words[0] == "LAYER":
                    via_layer = words[1]
                elif words[0] == "RECT" and via_layer:
                    x0, y0, x1, y1 = (round(float(value) * dbu) for value in words[1:5])
                    vias[via][via_layer].append((x0, y0, x1, y1))
                continue
            if layer is None:
                continue
            if words[0] == "DIRECTION":
                layers[layer]["direction"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 3 and not in_table:
                layers[layer]["width"] = round(float(words[1]) * dbu)
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH":
                layers[layer]["table"].append((round(float(words[1]) * dbu), round(float(words[2]) * dbu)))
                if raw.rstrip().endswith(";"):
                    in_table = False
    for name in LAYERS:
        rules = layers.get(name)
        if not rules or not rules["direction"] or not rules["width"] or not rules["table"]:
            fail(f"no direction, width or spacing table for {name} in {path}")
    return layers, vias


def read_macro_sizes(paths, dbu):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as source:
            for raw in source:
                words = raw.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
    return sizes


# Layer shapes of a via generated from a via rule
def rule_via(fields):
    cut_w, cut_h = fields["CUTSIZE"]
    space_x, space_y = fields["CUTSPACING"]
    bottom_x, bottom_y, top_x, top_y = fields["ENCLOSURE"]
    rows, columns = fields.get("ROWCOL", (1, 1))
    width = columns * cut_w + (columns - 1) * space_x
    height = rows * cut_h + (rows - 1) * space_y
    bottom, cut, top = fields["LAYERS"]
    shapes = collections.defaultdict(list)
    shapes[bottom].append((-width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y))
    shapes[top].append((-width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y))
    return shapes


def read_def(path, tech_vias, macro_sizes):
    dbu = None
    tracks = collections.defaultdict(dict)
    vias = dict(tech_vias)
    macros = []
    shapes = collections.defaultdict(list)
    section = None
    net = None
    statement = ""
    with open(path) as source:
        for raw in source:
            line = raw.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("TRACKS"):
                words = line.split()
                tracks[words[8]][words[1]] = (int(words[2]), int(words[4]), int(words[6]))
            elif line.startswith(("VIAS", "COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            elif line.startswith("END ") and section and line.split()[1] == section:
                section = None
                continue
            if section == "VIAS":
                statement += " " + line
                if not line.endswith(";"):
                    continue
                words = statement.split()
                statement = ""
                name = words[1]
                if "VIARULE" in words:
                    fields = {}
                    for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                                       ("LAYERS", 3)):
                        if key in words:
                            at = words.index(key)
                            values = words[at + 1:at + 1 + count]
                            fields[key] = values if key == "LAYERS" else tuple(int(value) for value in values)
                    vias[name] = rule_via(fields)
                else:
                    shapes_of = collections.defaultdict(list)
                    for match in re.finditer(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(words)):
                        layer = match.group(1)
                        shapes_of[layer].append(tuple(int(match.group(index)) for index in range(2, 6)))
                    vias[name] = shapes_of
            elif section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in macro_sizes:
                    width, height = macro_sizes[match.group(2)]
                    if match.group(5) not in ("N", "S", "FN", "FS"):
                        fail(f"{match.group(1)} is rotated ({match.group(5)})")
                    x, y = int(match.group(3)), int(match.group(4))
                    macros.append((match.group(1), match.group(2), (x, y, x + width, y + height)))
            elif section == "SPECIALNETS":
                start = re.match(r"- (\S+)", line)
                if start:
                    net = start.group(1)
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+)(.*)", line)
                if not match:
                    continue
                layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
                tail = rest.rsplit(")", 1)[-1].replace(";", "").split()
                coordinates = []
                for x, y in points:
                    x = coordinates[-1][0] if x == "*" else int(x)
                    y = coordinates[-1][1] if y == "*" else int(y)
                    coordinates.append((x, y))
                if tail:
                    name = tail[0]
                    if name not in vias:
                        fail(f"no definition of via {name} in {path}")
                    x, y = coordinates[-1]
                    for via_layer, boxes in vias[name].items():
                        for x0, y0, x1, y1 in boxes:
                            shapes[via_layer].append((net, (x + x0, y + y0, x + x1, y + y1)))
                elif len(coordinates) == 2:
                    (x0, y0), (x1, y1) = coordinates
                    half = width // 2
                    if y0 == y1:
                        box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    elif x0 == x1:
                        box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    else:
                        fail(f"diagonal wire in {path}: {line}")
                    shapes[layer].append((net, box))
                elif coordinates:
                    fail(f"unparsed special wire in {path}: {line}")
    if dbu is None:
        fail(f"no units in {path}")
    if not macros:
        fail(f"no macro in {path}")
    return dbu, tracks, macros, shapes


def spacing(rules, box):
    width = min(box[2] - box[0], box[3] - box[1])
    value = rules["table"][0][1]
    for threshold, space in rules["table"]:
        if width >= threshold:
            value = space
    return value


def merged_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


# Blocked tracks of one layer over one macro: tracks, tracks blocked anywhere, blocked length
def blocked(layer, rules, track_set, outline, boxes):
    x0, y0, x1, y1 = outline
    vertical = rules["direction"] == "VERTICAL"
    start, count, step = track_set["X" if vertical else "Y"]
    low, high = (x0, x1) if vertical else (y0, y1)
    along_low, along_high = (y0, y1) if vertical else (x0, x1)
    first = max(0, -(-(low - start) // step))
    last = min(count - 1, (high - start) // step)
    centres = [start + index * step for index in range(first, last + 1)]
    half = rules["width"] // 2
    per_track = collections.defaultdict(list)
    for box in boxes:
        space = spacing(rules, box)
        across = (box[0], box[2]) if vertical else (box[1], box[3])
        along = (box[1], box[3]) if vertical else (box[0], box[2])
        begin = max(along_low, along[0] - space)
        end = min(along_high, along[1] + space)
        if begin >= end:
            continue
        for centre in centres:
            if centre - half < across[1] + space and centre + half > across[0] - space:
                per_track[centre].append((begin, end))
    length = sum(merged_length(intervals) for intervals in per_track.values())
    return len(centres), len(per_track), length, len(centres) * (along_high - along_low)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LABEL=PATH")
    arguments = parser.parse_args()

    results = {}
    labels = []
    for entry in arguments.defs:
        label, path = entry.split("=", 1)
        labels.append(label)
        print(f"blocked_tracks: reading {label} {path}")
        sizes = read_macro_sizes(arguments.lef, 1000)
        layers, tech_vias = read_tech(arguments.tech_lef, 1000)
        dbu, tracks, macros, shapes = read_def(path, tech_vias, sizes)
        if dbu != 1000:
            fail(f"{path} has {dbu} units a micron, not 1000")
        for name, master, outline in macros:
            for layer in LAYERS:
                if layer not in tracks or ("X" if layers[layer]["direction"] == "VERTICAL" else "Y") not in tracks[layer]:
                    fail(f"no preferred-direction tracks for {layer} in {path}")
                boxes = [box for net, box in shapes[layer]
                         if box[2] > outline[0] and box[0] < outline[2] and box[3] > outline[1] and box[1] < outline[3]]
                total, hit, length, available = blocked(layer, layers[layer], tracks[layer], outline, boxes)
                results[(label, name, layer)] = (master, total, hit, length, available, len(boxes))
                print(f"blocked_tracks: {label} {name} {layer} {len(boxes)} shapes, {total} tracks, {hit} blocked, "
                      f"{length / dbu:.3f} um of {available / dbu:.3f} um ({100.0 * length / available:.2f}%)")

    # Table per macro type, mean over its instances
    print()
    print("blocked_tracks: per macro type, mean per instance (range over instances)")
    print(f"{'grid':<12} {'macro':<20} {'layer':<5} {'tracks':>6} {'blocked':>15} {'blocked um':>21} {'share':>7}")
    for label in labels:
        by_type = collections.defaultdict(list)
        for (entry_label, name, layer), value in results.items():
            if entry_label == label:
                by_type[(value[0], layer)].append(value)
        for (master, layer), values in sorted(by_type.items()):
            hits = [value[2] for value in values]
            lengths = [value[3] / 1000.0 for value in values]
            share = 100.0 * sum(value[3] for value in values) / sum(value[4] for value in values)
            print(f"{label:<12} {master:<20} {layer:<5} {values[0][1]:>6} "
                  f"{sum(hits) / len(hits):>6.1f} ({min(hits)}-{max(hits)}) "
                  f"{sum(lengths) / len(lengths):>8.2f} ({min(lengths):.1f}-{max(lengths):.1f}) {share:>6.2f}%")
    print("blocked_tracks: PASS counted")


if __name__ == "__main__":
    main()
