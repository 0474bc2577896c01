#!/usr/bin/env python3
# Layers and masks changed between two DEFs

import argparse
import collections
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_OPTIONS = {"SHAPE", "MASK", "STYLE"}


class Unreadable(Exception):
    pass


def say(message):
    print(f"mask_changes: {message}", flush=True)


# Read the layer order and each fixed via's layers from the technology LEF
def read_technology(path):
    layers = []
    vias = {}
    via = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    layers.append(words[1])
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = []
                elif via is not None and words[0] == "LAYER" and len(words) >= 2:
                    vias[via].append(words[1].rstrip(";"))
                elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
                    via = None
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not layers or not vias:
        raise Unreadable(f"{path} holds no layers or no vias")
    return layers, vias


# Split a DEF into its sections, each a dict of statement name to whole statement text
def read_def(path):
    sections = {"VIAS": {}, "COMPONENTS": {}, "PINS": {}, "SPECIALNETS": {}, "NETS": {}}
    declared = {}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                match = re.match(r"^(\w+)\s+(\d+)\s*;$", text)
                if match and match.group(1) in sections:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                continue
            if text == f"END {section}":
                if statement:
                    raise Unreadable(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if not text:
                continue
            if not statement and not text.startswith("- "):
                raise Unreadable(f"{path}:{number}: cannot parse '{text[:80]}'")
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            name = whole.split()[1]
            if name in sections[section]:
                raise Unreadable(f"{path}:{number}: {section} holds {name} twice")
            sections[section][name] = whole
    if section is not None:
        raise Unreadable(f"{path} ends inside {section}")
    for name, found in sections.items():
        if name not in declared:
            raise Unreadable(f"{path} has no {name} section")
        if declared[name] != len(found):
            raise Unreadable(f"{path} declares {declared[name]} {name} and holds {len(found)}")
    return sections


# Return the layers of each via that the DEF defines
def def_via_layers(vias, path):
    found = {}
    for name, text in vias.items():
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if match:
            found[name] = list(match.groups())
            continue
        layers = re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text)
        if not layers:
            raise Unreadable(f"{path}: via {name} has no layers")
        found[name] = sorted(set(layers))
    return found


def component_fields(text, path):
    match = re.match(r"^- (\S+) (\S+)\s.*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not match:
        raise Unreadable(f"{path}: cannot parse component '{text[:100]}'")
    return match.groups()


def net_connections(text):
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def read_point(tokens, index, previous, context):
    if tokens[index] != "(":
        raise Unreadable(f"{context}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable(f"{context}: cannot read the point '{' '.join(tokens[index:end + 1])}'")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), end + 1


# Turn a net's wiring into a multiset of shapes, each with the layers that it is drawn on
def wiring_shapes(text, special, via_layers, context):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    shapes = collections.Counter()
    index = 0
    wiring = False
    path = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword in WIRING_STARTS:
                wiring = True
                path = {"status": keyword, "layer": None}
                index += 2
                continue
            if wiring and keyword in PATH_OPTIONS and path is not None:
                path[keyword.lower()] = tokens[index + 2]
                index += 3
                continue
            wiring = False
            path = None
            index += 2
            continue
        if not wiring or token == ";":
            index += 1
            continue
        if token == "NEW":
            path = {"status": path["status"], "layer": None}
            index += 1
            continue
        if path["layer"] is None:
            path["layer"] = token
            path["point"] = None
            path["joined"] = False
            index += 1
            if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                path["width"] = int(tokens[index])
                index += 1
            continue
        key = (path["status"], path.get("width"), path.get("shape"), path.get("mask"), path.get("style"))
        if token == "(":
            point, index = read_point(tokens, index, path["point"] or (None, None, None), context)
            if path["point"] is not None and path["joined"]:
                ends = tuple(sorted([path["point"], point], key=lambda end: (end[0], end[1], end[2] or 0)))
                shapes[("wire", path["layer"], key, ends, (path["layer"],))] += 1
            path["point"] = point
            path["joined"] = True
            continue
        if token == "RECT":
            corners = [int(value) for value in tokens[index + 2:index + 6]]
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or path["point"] is None:
                raise Unreadable(f"{context}: cannot read a RECT patch")
            x, y, _ = path["point"]
            shapes[("rect", path["layer"], key, (x + corners[0], y + corners[1], x + corners[2], y + corners[3]),
                    (path["layer"],))] += 1
            path["joined"] = False
            index += 7
            continue
        if token == "VIRTUAL":
            point, index = read_point(tokens, index + 1, path["point"] or (None, None, None), context)
            path["point"] = point
            path["joined"] = True
            continue
        if token == "MASK":
            path["mask"] = tokens[index + 1]
            index += 2
            continue
        if token in ("TAPER",):
            index += 1
            continue
        if token == "TAPERRULE":
            index += 2
            continue
        if path["point"] is None:
            raise Unreadable(f"{context}: via {token} has no point")
        if token not in via_layers:
            raise Unreadable(f"{context}: via {token} is defined neither in the DEF nor in the technology LEF")
        orient = None
        if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS:
            orient = tokens[index + 1]
            index += 1
        x, y, _ = path["point"]
        layers = tuple(via_layers[token])
        shapes[("via", token, key, (x, y, orient), layers)] += 1
        others = [layer for layer in layers if layer != path["layer"] and not layer.startswith("V")]
        if others:
            path["layer"] = others[-1]
        path["joined"] = False
        index += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description="cells, wiring, layers and masks changed from one DEF to another")
    parser.add_argument("--before", required=True, help="DEF of the release that the ECO starts from")
    parser.add_argument("--after", required=True, help="DEF of the ECO")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--nets", help="the nets that the ECO routes, one a line; the changed wiring must match it")
    parser.add_argument("--top-layer", default="M5", help="highest metal layer that may change")
    parser.add_argument("--report", help="table of the changes")
    arguments = parser.parse_args()

    try:
        layers, lef_vias = read_technology(arguments.tech_lef)
        if arguments.top_layer not in layers:
            raise Unreadable(f"the technology LEF has no layer {arguments.top_layer}")
        say(f"reading {arguments.before}")
        before = read_def(arguments.before)
        say(f"reading {arguments.after}")
        after = read_def(arguments.after)
        expected = None
        if arguments.nets:
            try:
                with open(arguments.nets) as handle:
                    expected = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
            except OSError as error:
                raise Unreadable(f"cannot read {arguments.nets}: {error.strerror}")
            if not expected:
                raise Unreadable(f"{arguments.nets} names no net")
        before_vias = {**{name: list(value) for name, value in lef_vias.items()},
                       **def_via_layers(before["VIAS"], arguments.before)}
        after_vias = {**{name: list(value) for name, value in lef_vias.items()},
                      **def_via_layers(after["VIAS"], arguments.after)}
        misses = []
        lines = []

        # Compare the cells, fill and decap included
        cells_before = {name: component_fields(text, arguments.before) for name, text in before["COMPONENTS"].items()}
        cells_after = {name: component_fields(text, arguments.after) for name, text in after["COMPONENTS"].items()}
        added = sorted(set(cells_after) - set(cells_before))
        removed = sorted(set(cells_before) - set(cells_after))
        common = set(cells_before) & set(cells_after)
        resized = sorted(name for name in common if cells_before[name][1] != cells_after[name][1])
        moved = sorted(name for name in common if cells_before[name][2:] != cells_after[name][2:])
        other = sorted(name for name in common if before["COMPONENTS"][name] != after["COMPONENTS"][name]
                       and name not in resized and name not in moved)
        figures = {"added": added, "removed": removed, "moved": moved, "resized": resized}
        for kind, names in figures.items():
            say(f"cells {kind}: {len(names)}" + (f" ({', '.join(names[:5])})" if names else ""))
            lines.append(f"Cells {kind:<8} {len(names)}")
        if other:
            say(f"cells with another attribute changed: {len(other)} ({', '.join(other[:5])})")
        changed_cells = len(added) + len(removed) + len(moved) + len(resized) + len(other)
        if changed_cells:
            misses.append(f"cells: {changed_cells} cells added, removed, moved, resized or otherwise changed")
        say(f"{len(cells_after)} cells in the ECO, {len(cells_before)} in the release")

        # Compare the via definitions, whose changes reach every shape that uses them
        via_added = sorted(set(after["VIAS"]) - set(before["VIAS"]))
        via_removed = sorted(set(before["VIAS"]) - set(after["VIAS"]))
        via_changed = sorted(name for name in set(before["VIAS"]) & set(after["VIAS"])
                             if before["VIAS"][name] != after["VIAS"][name])
        say(f"via definitions: {len(via_added)} added, {len(via_removed)} removed, {len(via_changed)} changed")
        lines.append(f"Via definitions added {len(via_added)}, removed {len(via_removed)}, changed {len(via_changed)}")

        # Compare the wiring of every net, shape by shape
        layer_changes = collections.Counter()
        changed_nets = {}
        connection_nets = []
        for section, special in (("SPECIALNETS", True), ("NETS", False)):
            names = sorted(set(before[section]) | set(after[section]))
            for name in names:
                old = before[section].get(name)
                new = after[section].get(name)
                if old == new and not any(re.search(rf"\s{re.escape(via)}(\s|;)", old) for via in via_changed):
                    continue
                if (net_connections(old) if old else None) != (net_connections(new) if new else None):
                    connection_nets.append(name)
                old_shapes = wiring_shapes(old, special, before_vias, f"{arguments.before} {name}") if old else \
                    collections.Counter()
                new_shapes = wiring_shapes(new, special, after_vias, f"{arguments.after} {name}") if new else \
                    collections.Counter()
                difference = (old_shapes - new_shapes) + (new_shapes - old_shapes)
                if not difference:
                    continue
                changed_nets[name] = (section, sum(difference.values()))
                for shape, count in difference.items():
                    for layer in shape[4]:
                        layer_changes[layer] += count
        special_changed = sorted(name for name, (section, _) in changed_nets.items() if section == "SPECIALNETS")
        say(f"nets whose wiring changed: {len(changed_nets)}, {len(special_changed)} of them special nets")
        say(f"nets whose connections changed: {len(connection_nets)}")
        lines.append(f"Nets with changed wiring {len(changed_nets)}, special nets among them {len(special_changed)}")
        lines.append(f"Nets with changed connections {len(connection_nets)}")
        if special_changed:
            misses.append(f"special nets: the wiring of {', '.join(special_changed)} changed")
        if expected is not None:
            unexpected = sorted(set(changed_nets) - expected)
            unchanged = sorted(expected - set(changed_nets))
            rewired = sorted(set(connection_nets) - expected)
            say(f"nets of {arguments.nets}: {len(expected)}, changed {len(expected & set(changed_nets))}")
            for name in unexpected[:10]:
                say(f"  {name}: wiring changed, not an ECO net ({changed_nets[name][1]} shapes)")
            for name in unchanged[:10]:
                say(f"  {name}: an ECO net whose wiring is unchanged")
            for name in rewired[:10]:
                say(f"  {name}: connections changed, not an ECO net")
            if unexpected or unchanged or rewired:
                misses.append(f"nets: {len(unexpected)} changed nets outside the ECO's list, {len(unchanged)} of its "
                              f"nets unchanged, {len(rewired)} nets outside it with changed connections")
            else:
                say(f"nets: the changed wiring is exactly the {len(expected)} nets of the ECO's list")

        # Compare the pins
        changed_pins = sorted(name for name in set(before["PINS"]) | set(after["PINS"])
                              if before["PINS"].get(name) != after["PINS"].get(name))
        for name in changed_pins:
            for text in (before["PINS"].get(name), after["PINS"].get(name)):
                for layer in re.findall(r"\+ LAYER (\S+)", text or ""):
                    layer_changes[layer] += 1
        say(f"pins changed: {len(changed_pins)}" + (f" ({', '.join(changed_pins[:5])})" if changed_pins else ""))
        lines.append(f"Pins changed {len(changed_pins)}")
        if changed_pins:
            misses.append(f"pins: {len(changed_pins)} pins changed")

        # Name the layers, and the masks, with a changed shape
        unknown = sorted(layer for layer in layer_changes if layer not in layers)
        if unknown:
            raise Unreadable(f"changed shapes lie on layers that the technology LEF lacks: {', '.join(unknown)}")
        top = layers.index(arguments.top_layer)
        touched = sorted(layer_changes, key=layers.index)
        metals = [layer for layer in touched if layer.startswith("M")]
        cuts = [layer for layer in touched if layer.startswith("V")]
        above = [layer for layer in touched if layers.index(layer) > top]
        say(f"highest metal with a changed shape: {metals[-1] if metals else 'none'}")
        say(f"via layers with a changed shape: {' '.join(cuts) or 'none'}")
        say(f"masks changed: {' '.join(touched) or 'none'}")
        base = "unchanged, every component is identical" if not changed_cells else "changed with the components"
        say(f"base layers: {base}")
        lines.append(f"Highest metal changed {metals[-1] if metals else 'none'}")
        lines.append(f"Via layers changed {' '.join(cuts) or 'none'}")
        lines.append(f"Masks changed {' '.join(touched) or 'none'}")
        lines.append(f"Base layers {base}")
        for layer in touched:
            lines.append(f"  {layer:<4} {layer_changes[layer]:>6} shapes added or removed")
        if above:
            for layer in above:
                say(f"  {layer}: {layer_changes[layer]} shapes added or removed, above {arguments.top_layer}")
            misses.append(f"layers: shapes changed on {' '.join(above)}, above {arguments.top_layer}")
    except Unreadable as error:
        say(f"FAIL {error}")
        sys.exit(2)

    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(f"Changes from {arguments.before} to {arguments.after}\n\n")
            handle.write("\n".join(lines) + "\n")
            if changed_nets:
                handle.write("\nNets whose wiring changed, with the shapes added or removed\n")
                for name in sorted(changed_nets):
                    handle.write(f"  {name} {changed_nets[name][1]}\n")
            for miss in misses:
                handle.write(f"\nMISS {miss}")
            handle.write("\n")
        say(f"report written to {arguments.report}")
    for miss in misses:
        say(f"MISS {miss}")
    if misses:
        say(f"FAIL {', '.join(miss.split(':')[0] for miss in misses)}")
        sys.exit(1)
    say(f"PASS no cell changed, only the listed nets were rerouted, and no shape changed above {arguments.top_layer}")


if __name__ == "__main__":
    main()
