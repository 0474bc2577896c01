#!/usr/bin/env python3
# Via stacks on the macros' supply rows

import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_edge_stacks as layout  # noqa: E402

SUPPLY_NETS = ("VDD", "VSS")
TOP_LAYER = "M9"
MINIMUM_STACKS = 2
SHOWN = 12


def say(message):
    print(f"macro_rows: {message}", flush=True)


def touching(first, second):
    return (layout.overlap(first[0], first[2], second[0], second[2]) >= 0
            and layout.overlap(first[1], first[3], second[1], second[3]) >= 0)


def placed_shapes(shapes, orient, place):
    result = []
    for layer, box in shapes:
        box = layout.orient_via_box(orient, box)
        result.append((layer, (place[0] + box[0], place[1] + box[1], place[0] + box[2], place[1] + box[3])))
    return result


def stack_cuts(layers):
    # Name the cut layers between the pad layer and the top layer, in order
    names = [name for name, kind in layers]
    for name in (layout.PAD_LAYER, TOP_LAYER):
        if name not in names:
            raise layout.Unreadable(f"the technology LEF has no layer {name}")
    between = layers[names.index(layout.PAD_LAYER) + 1:names.index(TOP_LAYER)]
    cuts = [name for name, kind in between if kind == "CUT"]
    if not cuts:
        raise layout.Unreadable(f"no cut layer between {layout.PAD_LAYER} and {TOP_LAYER}")
    return cuts


def gather_vias(nets, vias, cuts):
    # Collect the cut layers placed at each point of each supply net, and every M4 shape that a via puts down
    cut_set = set(cuts)
    points = {}
    pads = []
    for net, header, elements in nets:
        if net not in SUPPLY_NETS:
            continue
        for element in elements:
            for via, orient, place in element.vias:
                shapes = vias.get(via)
                if shapes is None:
                    raise layout.Unreadable(f"{net}: via {via} is defined neither in the DEF nor in a LEF")
                if isinstance(shapes, Exception):
                    raise shapes
                placed = placed_shapes(shapes, orient, place)
                layers = {layer for layer, box in placed}
                if layers & cut_set:
                    entry = points.setdefault((net, place), {"cuts": set(), "vias": [], "v4": []})
                    entry["cuts"].update(layers & cut_set)
                    entry["vias"].append(via)
                    entry["v4"].extend(box for layer, box in placed if layer == cuts[0])
                pad = [box for layer, box in placed if layer == layout.PAD_LAYER]
                if pad:
                    pads.append((net, via, place, (min(box[0] for box in pad), min(box[1] for box in pad),
                                                   max(box[2] for box in pad), max(box[3] for box in pad))))
    return points, pads


def wire_boxes(nets):
    # Take the M4 paths and rectangles of the supply nets as boxes, each path end reaching half a width past its point
    boxes = []
    for net, header, elements in nets:
        if net not in SUPPLY_NETS:
            continue
        for element in elements:
            words = [word for word in element.words if word not in ("+", "NEW")]
            if words[:1] in (["RECT"], ["POLYGON"]):
                if words[1] != layout.PAD_LAYER:
                    continue
                numbers = [layout.def_int(word, net) for word in words[2:] if word not in ("(", ")")]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise layout.Unreadable(f"{net}: '{' '.join(element.words)}'")
                boxes.append((net, (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))))
                continue
            if words[0] != layout.PAD_LAYER:
                continue
            width = layout.def_int(words[1], net)
            if width == 0:
                continue
            points = []
            index = 2
            while index < len(words):
                if words[index] == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else layout.def_int(values[0], net)
                    y = points[-1][1] if values[1] == "*" else layout.def_int(values[1], net)
                    points.append((x, y))
                    index = close + 1
                else:
                    index += 1
            half = width // 2
            for first, second in zip(points, points[1:] or points):
                boxes.append((net, (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                                    max(first[0], second[0]) + half, max(first[1], second[1]) + half)))
    return boxes


def binned(items, key_box, units):
    bins = {}
    for item in items:
        box = key_box(item)
        for key in range(int(box[1] // units), int(box[3] // units) + 1):
            bins.setdefault(key, []).append(item)
    return bins


def near(bins, row, units):
    found = {}
    for key in range(int(row[1] // units), int(row[3] // units) + 1):
        for item in bins.get(key, []):
            found[id(item)] = item
    return found.values()


def main():
    flow_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description="Count the via stacks of each macro supply row by net.")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", default=None,
                        help="macro LEF (repeatable, default the two register file macros of the kit)")
    parser.add_argument("--tech-lef", default=os.path.join(flow_lef, "asap7_tech_1x_201209.lef"))
    parser.add_argument("--zone-nm", type=float, default=64.0, help="pad clearance from a signal pin edge")
    parser.add_argument("--minimum", type=int, default=MINIMUM_STACKS, help="stacks of its own net per row")
    parser.add_argument("--output-dir", help="folder for rows.txt and summary.txt")
    args = parser.parse_args()
    lefs = args.lef or [os.path.join(flow_lef, name) for name in ("fakeregfile_128x64.lef", "fakeregfile_32x46.lef")]
    start = time.time()

    try:
        # Read the abstracts and the technology
        macros, lef_vias, layers = {}, {}, []
        for path in [args.tech_lef] + lefs:
            say(f"reading {path}")
            layout.read_lef(path, macros, lef_vias, layers)
        cuts = stack_cuts(layers)
        if not any(macro.block and macro.supply for macro in macros.values()):
            raise layout.Unreadable("no CLASS BLOCK macro with supply pins in the LEFs")

        # Read the layout
        say(f"reading {args.def_path}")
        design = layout.read_def(args.def_path)
        units = design.units
        vias = {name: shapes if isinstance(shapes, Exception) else
                [(layer, tuple(round(value * units) for value in box)) for layer, box in shapes]
                for name, shapes in lef_vias.items()}
        vias.update(layout.read_def_vias(design.texts["VIAS"]))
        instances = layout.read_components(design.texts["COMPONENTS"], macros, units)
        if not instances:
            raise layout.Unreadable(f"no macro instance in {args.def_path}")
        say(f"{len(instances)} macros placed, reading the special nets ({time.time() - start:.1f} s)")
        nets = layout.read_special_nets(design.texts["SPECIALNETS"])
        missing = [net for net in SUPPLY_NETS if net not in [name for name, header, elements in nets]]
        if missing:
            raise layout.Unreadable(f"no special net {', '.join(missing)}")

        # Name each pin's rows by net, lowest first
        pins = {instance.name: dict(instance.rows) for instance in instances}
        layout.connect_supply(instances, nets)
        rows = []
        for instance in instances:
            for net in SUPPLY_NETS:
                boxes = instance.rows.get(net)
                if not boxes:
                    raise layout.Unreadable(f"{instance.name} has no {layout.PAD_LAYER} row joined to {net}")
                pin = next(name for name, shapes in pins[instance.name].items() if shapes is boxes)
                for index, box in enumerate(sorted(boxes, key=lambda box: (box[1], box[0]))):
                    rows.append({"instance": instance, "pin": pin, "net": net, "index": index, "box": box})

        # Place the vias and the M4 pads
        points, pads = gather_vias(nets, vias, cuts)
        wires = wire_boxes(nets)
        stacks = layout.collect_stacks([net for net in nets if net[0] in SUPPLY_NETS],
                                       layout.pad_vias(vias, [name for name, kind in layers
                                                              if kind in ("ROUTING", "MASTERSLICE")]), vias)
        say(f"{len(points)} via points, {len(pads)} {layout.PAD_LAYER} via pads and {len(wires)} {layout.PAD_LAYER} "
            f"wires on {', '.join(SUPPLY_NETS)} ({time.time() - start:.1f} s)")
    except (layout.Unreadable, OSError, IndexError, ValueError, KeyError, StopIteration) as error:
        say(f"FAIL, cannot read the inputs: {error}")
        return 1

    # Count the stacks whose V4 cut lands on each row
    landing = [(net, place, entry) for (net, place), entry in points.items() if cuts[0] in entry["cuts"]]
    landing_bins = binned(landing, lambda item: (0, min(box[1] for box in item[2]["v4"]), 0,
                                                 max(box[3] for box in item[2]["v4"])), units)
    shape_bins = binned(pads + [(net, "wire", None, box) for net, box in wires], lambda item: item[3], units)
    for row in rows:
        own, partial = [], []
        for net, place, entry in near(landing_bins, row["box"], units):
            if net != row["net"] or not any(layout.boxes_overlap(box, row["box"]) for box in entry["v4"]):
                continue
            (own if entry["cuts"] >= set(cuts) else partial).append(place)
        row["stacks"] = sorted(own)
        row["partial"] = sorted(partial)
        row["shorts"] = [(net, via, place) for net, via, place, box in near(shape_bins, row["box"], units)
                         if net != row["net"] and touching(box, row["box"])]
    say(f"{len(rows)} supply rows counted ({time.time() - start:.1f} s)")

    # List the pads near a signal pin edge and the narrow pads over a macro
    zone = args.zone_nm * units / 1000
    edge_pads, narrow = [], []
    for instance in instances:
        for stack in stacks:
            for edge in instance.edges:
                distance, within = layout.edge_geometry(instance, edge, stack.pad)
                if within and distance < zone:
                    edge_pads.append((instance, edge, stack, distance))
            if layout.narrow_pad(stack, instance, units):
                narrow.append((instance, stack))

    # Write the row table
    lines = [f"# supply rows of {args.def_path}",
             f"# sha256 {design.sha256}",
             f"# a stack counts when its {cuts[0]} cut lands on the row and {', '.join(cuts)} of the row's net lie at "
             f"its point",
             "# instance master pin net row y_um stacks partial shorts stack_x_um"]
    for row in rows:
        box = row["box"]
        lines.append(f"{row['instance'].name} {row['instance'].macro.name} {row['pin']} {row['net']} {row['index']} "
                     f"{layout.um((box[1] + box[3]) / 2, units)} {len(row['stacks'])} {len(row['partial'])} "
                     f"{len(row['shorts'])} {','.join(layout.um(place[0], units) for place in row['stacks']) or '-'}")
    for instance, edge, stack, distance in edge_pads:
        lines.append(f"# edge pad {instance.name} {edge} {stack.net} {stack.via} at {layout.um(stack.place[0], units)} "
                     f"{layout.um(stack.place[1], units)}, {layout.nm(distance, units)} nm from the pin edge")
    for instance, stack in narrow:
        width = stack.pad[2] - stack.pad[0]
        lines.append(f"# narrow pad {instance.name} {stack.net} {stack.via} at {layout.um(stack.place[0], units)} "
                     f"{layout.um(stack.place[1], units)}, {layout.nm(width, units)} nm wide")
    for row in rows:
        for net, via, place in row["shorts"]:
            where = "" if place is None else f" at {layout.um(place[0], units)} {layout.um(place[1], units)}"
            lines.append(f"# short {row['instance'].name} {row['net']} row {row['index']}: {net} {via}{where}")

    # Summarize each instance and each macro
    summary = []
    groups = [(instance.name, [row for row in rows if row["instance"] is instance]) for instance in instances]
    groups += [(f"{master} (all)", [row for row in rows if row["instance"].macro.name == master])
               for master in sorted({instance.macro.name for instance in instances})]
    summary.append("# macro rows zero one two_or_more min")
    for name, group in groups:
        counts = [len(row["stacks"]) for row in group]
        summary.append(f"{name} {len(counts)} {counts.count(0)} {counts.count(1)} "
                       f"{sum(1 for count in counts if count >= 2)} {min(counts)}")

    if args.output_dir:
        os.makedirs(args.output_dir, exist_ok=True)
        with open(os.path.join(args.output_dir, "rows.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        with open(os.path.join(args.output_dir, "summary.txt"), "w") as handle:
            handle.write("\n".join(summary) + "\n")
    for line in summary:
        say(line)

    # Name the rows short of stacks, by instance and net
    reasons = []
    for instance in instances:
        for net in SUPPLY_NETS:
            mine = [row for row in rows if row["instance"] is instance and row["net"] == net]
            for count in range(args.minimum):
                indices = [str(row["index"]) for row in mine if len(row["stacks"]) == count]
                label = {0: "no stack", 1: "one stack"}.get(count, f"{count} stacks")
                if indices:
                    say(f"{instance.name} {net} rows with {label}: {' '.join(indices)}")
    thin = [row for row in rows if len(row["stacks"]) < args.minimum]
    partial = [row for row in rows if row["partial"]]
    shorted = [row for row in rows if row["shorts"]]
    if thin:
        reasons.append(f"{len(thin)} supply rows with fewer than {args.minimum} stacks of their own net")
    if shorted:
        reasons.append(f"{len(shorted)} supply rows touched by a shape of the other net")
    if edge_pads:
        reasons.append(f"{len(edge_pads)} stack pads within {args.zone_nm:g} nm of a signal pin edge")
        for instance, edge, stack, distance in edge_pads[:SHOWN]:
            say(f"pad within the zone: {instance.name} {edge} {stack.net} at {layout.um(stack.place[0], units)} "
                f"{layout.um(stack.place[1], units)}, {layout.nm(distance, units)} nm")
    if narrow:
        reasons.append(f"{len(narrow)} stack pads over a macro narrow enough to break M4.W.3")
    if partial:
        say(f"note: {len(partial)} rows hold a {cuts[0]} cut of their net that does not reach {TOP_LAYER}")
    say(f"done in {time.time() - start:.1f} s")

    if reasons:
        say(f"FAIL, {args.def_path}: {'; '.join(reasons)}")
        return 1
    say(f"PASS, {args.def_path}: {len(rows)} supply rows of {len(instances)} macros, each with at least "
        f"{args.minimum} stacks of its own net to {TOP_LAYER}, no short, no pad within {args.zone_nm:g} nm of a "
        f"signal pin edge, no narrow pad")
    return 0


if __name__ == "__main__":
    sys.exit(main())
