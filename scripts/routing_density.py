# Routing density of the routed nets

import os
import sys

import numpy
import odb

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
METAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SAMPLE_STEP = 0.1
BUCKET = 0.5


def fail(message):
    print(f"routing_density: FAIL {message}", flush=True)
    sys.exit(1)


for name in ("LAYOUT", "REPORTS", "TABLE", "RUN"):
    if name not in os.environ:
        fail(f"{name} is not set")
layout = os.environ["LAYOUT"]
reports = os.environ["REPORTS"]
table_path = os.environ["TABLE"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
rules_path = os.path.join(platform, "rcx_patterns.rules")
for path in (layout, rules_path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
os.makedirs(reports, exist_ok=True)

# Read the routed layout
database = odb.dbDatabase.create()
lef_folder = os.path.join(platform, "lef")
for lef in ("asap7_tech_1x_201209", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a",
            "asap7sc7p5t_28_SL_1x_220121a", "fakeregfile_128x64", "fakeregfile_32x46"):
    odb.read_lef(database, os.path.join(lef_folder, lef + ".lef"))
chip = odb.read_def(database.getTech(), layout)
if chip is None or chip.getBlock() is None:
    fail(f"could not read {layout}")
block = chip.getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
print(f"routing_density: layout {layout}, {dbu} units per um", flush=True)

# Take the range of the neighbour search from the rules
rules_text = open(rules_path).read()


def table_spacings(layer_number):
    header = f"Metal {layer_number} OVER 0\nDIST count "
    start = rules_text.find(header)
    if start < 0:
        fail(f"no 'Metal {layer_number} OVER 0' table in {rules_path}")
    end = rules_text.find("END DIST", start)
    rows = rules_text[start:end].strip().split("\n")[2:]
    return sorted(float(row.split()[0]) for row in rows)


# Collect the metal shapes of every layer: signal wires, supply wires, cell and macro shapes
shapes = {layer: [] for layer in METAL_LAYERS}
wires = {layer: [] for layer in SIGNAL_LAYERS}
clock_length = {layer: 0.0 for layer in METAL_LAYERS}
signal_length = {layer: 0.0 for layer in METAL_LAYERS}


def add_via(via, x_min, y_min):
    origin = via.getBBox()
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None or layer.getName() not in shapes:
            continue
        dx = x_min - origin.xMin()
        dy = y_min - origin.yMin()
        shapes[layer.getName()].append((box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))


routed_nets = 0
for net in block.getNets():
    kind = net.getSigType()
    if net.isSpecial() or kind in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    add_via(via, box.xMin(), box.yMin())
                elif box.getTechLayer().getName() in shapes:
                    shapes[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed_nets += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                add_via(shape.getTechVia() or shape.getVia(), shape.xMin(), shape.yMin())
                continue
            layer = shape.getTechLayer().getName()
            if layer not in shapes:
                continue
            rectangle = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            shapes[layer].append(rectangle)
            length = max(rectangle[2] - rectangle[0], rectangle[3] - rectangle[1]) / dbu
            signal_length[layer] += length
            if kind == "CLOCK":
                clock_length[layer] += length
            if layer in wires:
                wires[layer].append(rectangle + (1 if kind == "CLOCK" else 0,))
if routed_nets == 0:
    fail(f"no routed net in {layout}")

# Add the cell and macro pins and obstructions
# Rows and macros use only the four orientations without a turn, so each box is mirrored by hand.
master_boxes = {}
for instance in block.getInsts():
    master = instance.getMaster()
    if master.getName() not in master_boxes:
        boxes = list(master.getObstructions())
        for terminal in master.getMTerms():
            for pin in terminal.getMPins():
                boxes.extend(pin.getGeometry())
        master_boxes[master.getName()] = [
            (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes
            if box.getTechLayer() is not None and box.getTechLayer().getName() in shapes]
    orientation = instance.getOrient()
    if orientation not in ("R0", "MX", "MY", "R180"):
        fail(f"{instance.getName()} has orientation {orientation}")
    outline = instance.getBBox()
    width = master.getWidth()
    height = master.getHeight()
    for layer, x_min, y_min, x_max, y_max in master_boxes[master.getName()]:
        if orientation in ("MY", "R180"):
            x_min, x_max = width - x_max, width - x_min
        if orientation in ("MX", "R180"):
            y_min, y_max = height - y_max, height - y_min
        shapes[layer].append((outline.xMin() + x_min, outline.yMin() + y_min, outline.xMin() + x_max, outline.yMin() + y_max))
print(f"routing_density: {routed_nets} routed nets, "
      + ", ".join(f"{layer} {len(shapes[layer])}" for layer in METAL_LAYERS) + " shapes", flush=True)
for layer in SIGNAL_LAYERS:
    if not wires[layer]:
        fail(f"no routed wire on {layer}")


# Bucket the shapes of one layer on a coarse grid for point look-ups
class Layer:
    def __init__(self, rectangles):
        self.boxes = numpy.array(rectangles, dtype=numpy.int64).reshape(-1, 4)
        self.step = int(BUCKET * dbu)
        self.rows = int(die.yMax() // self.step) + 2
        columns_low = self.boxes[:, 0] // self.step
        columns_high = numpy.maximum(self.boxes[:, 2] - 1, self.boxes[:, 0]) // self.step
        rows_low = self.boxes[:, 1] // self.step
        rows_high = numpy.maximum(self.boxes[:, 3] - 1, self.boxes[:, 1]) // self.step
        widths = columns_high - columns_low + 1
        heights = rows_high - rows_low + 1
        counts = widths * heights
        owner = numpy.repeat(numpy.arange(len(self.boxes)), counts)
        local = numpy.arange(counts.sum()) - numpy.repeat(numpy.cumsum(counts) - counts, counts)
        cells = ((columns_low[owner] + local // heights[owner]) * self.rows
                 + rows_low[owner] + local % heights[owner])
        order = numpy.argsort(cells, kind="stable")
        self.cells = cells[order]
        self.owner = owner[order]

    # Pair each point with the shapes bucketed in its cell
    def candidates(self, x, y):
        cell = (x // self.step) * self.rows + y // self.step
        starts = numpy.searchsorted(self.cells, cell, "left")
        counts = numpy.searchsorted(self.cells, cell, "right") - starts
        point = numpy.repeat(numpy.arange(len(x)), counts)
        index = numpy.repeat(starts - numpy.cumsum(counts) + counts, counts) + numpy.arange(counts.sum())
        return point, self.boxes[self.owner[index]]

    # Tell which points lie on metal of this layer
    def covers(self, x, y):
        hit = numpy.zeros(len(x), dtype=bool)
        for start in range(0, len(x), 200000):
            part = slice(start, start + 200000)
            point, boxes = self.candidates(x[part], y[part])
            inside = ((boxes[:, 0] <= x[part][point]) & (x[part][point] < boxes[:, 2])
                      & (boxes[:, 1] <= y[part][point]) & (y[part][point] < boxes[:, 3]))
            hit[part] = numpy.bincount(point[inside], minlength=len(x[part])) > 0
        return hit

    # Edge distance from a point on a wire edge to the nearest metal beyond it, up to a reach
    # The axis is 1 for neighbours above or below a horizontal wire and 0 beside a vertical one.
    def nearest(self, along, edge, axis, side, reach):
        distance = numpy.full(len(along), numpy.iinfo(numpy.int64).max)
        for start in range(0, len(along), 200000):
            part = slice(start, start + 200000)
            for offset in (0, side * reach):
                x, y = (along[part], edge[part] + offset) if axis == 1 else (edge[part] + offset, along[part])
                point, boxes = self.candidates(x, y)
                along_low, along_high = (boxes[:, 0], boxes[:, 2]) if axis == 1 else (boxes[:, 1], boxes[:, 3])
                if side > 0:
                    gap = (boxes[:, 1] if axis == 1 else boxes[:, 0]) - edge[part][point]
                else:
                    gap = edge[part][point] - (boxes[:, 3] if axis == 1 else boxes[:, 2])
                valid = (along_low <= along[part][point]) & (along[part][point] < along_high) & (gap > 0) & (gap < reach)
                numpy.minimum.at(distance[part], point[valid], gap[valid])
        return distance


layers = {layer: Layer(shapes[layer]) for layer in METAL_LAYERS}
random = numpy.random.default_rng(1)
report = open(os.path.join(reports, "routing_density.txt"), "w")
table = [f"# Routing density of {os.environ['RUN']}, measured by scripts/routing_density.py on {os.path.basename(layout)}"]
total_signal = sum(signal_length[layer] for layer in SIGNAL_LAYERS)
total_clock = sum(clock_length[layer] for layer in METAL_LAYERS)
if total_clock <= 0:
    fail("no clock net is routed")

for layer_name in SIGNAL_LAYERS:
    layer = tech.findLayer(layer_name)
    number = int(layer_name[1:])
    horizontal = layer.getDirection() == "HORIZONTAL"
    width = layer.getWidth()
    pitch = layer.getPitchY() if horizontal else layer.getPitchX()
    spacings = table_spacings(number)
    reach = int(round(spacings[-1] * dbu))

    # Sample each wire along its length, with jitter, each sample weighted by its share of the length
    boxes = numpy.array(wires[layer_name], dtype=numpy.int64)
    along_low, along_high = (boxes[:, 0], boxes[:, 2]) if horizontal else (boxes[:, 1], boxes[:, 3])
    across_low, across_high = (boxes[:, 1], boxes[:, 3]) if horizontal else (boxes[:, 0], boxes[:, 2])
    preferred = (along_high - along_low) >= (across_high - across_low)
    along_low, along_high = along_low[preferred], along_high[preferred]
    across_low, across_high = across_low[preferred], across_high[preferred]
    clock = boxes[preferred, 4] == 1
    lengths = (along_high - along_low).astype(float)
    counts = numpy.maximum(1, numpy.ceil(lengths / (SAMPLE_STEP * dbu))).astype(numpy.int64)
    owner = numpy.repeat(numpy.arange(len(lengths)), counts)
    local = numpy.arange(counts.sum()) - numpy.repeat(numpy.cumsum(counts) - counts, counts)
    piece = lengths[owner] / counts[owner]
    along = (along_low[owner] + (local + random.random(len(owner))) * piece).astype(numpy.int64)
    weight = piece / dbu
    low_edge = across_low[owner]
    high_edge = across_high[owner]
    middle = (low_edge + high_edge) // 2
    on_clock = clock[owner]
    signal = ~on_clock
    length = weight.sum()

    # Measure track use, of the routed nets and of the supply grid
    tracks = (die.yMax() - die.yMin()) / pitch if horizontal else (die.xMax() - die.xMin()) / pitch
    span = ((die.xMax() - die.xMin()) if horizontal else (die.yMax() - die.yMin())) / dbu
    track_use = signal_length[layer_name] / (tracks * span)
    print(f"routing_density: {layer_name}, {len(owner)} samples, {length:.0f} um in the preferred direction, "
          f"track use {100 * track_use:.1f}%", flush=True)
    table.append(f"layer {layer_name} length {signal_length[layer_name]:.0f} track_use {track_use:.4f} "
                 f"clock_length {clock_length[layer_name]:.0f}")
    report.write(f"{layer_name} track use {100 * track_use:.2f}%, routed length {signal_length[layer_name]:.0f} um, "
                 f"clock {clock_length[layer_name]:.0f} um\n")

    # Measure the edge distance to the nearest metal on each side, binned between the rules' spacings
    axis = 1 if horizontal else 0
    edges = [0.0] + spacings
    for side, edge in ((1, high_edge), (-1, low_edge)):
        distance = layers[layer_name].nearest(along, edge, axis, side, reach)
        found = distance < reach
        microns = distance / dbu
        name = "above" if horizontal and side > 0 else "below" if horizontal else "right" if side > 0 else "left"
        for low, high in zip(edges[:-1], edges[1:]):
            inside = signal & found & (microns >= low) & (microns < high)
            share = weight[inside].sum() / weight[signal].sum()
            if share > 0:
                mean = (microns[inside] * weight[inside]).sum() / weight[inside].sum()
                table.append(f"spacing {layer_name} {name} {low:.3f} {high:.3f} {share:.4f} {mean:.4f}")
                report.write(f"{layer_name} {name} neighbour {low:.3f} to {high:.3f} um: {100 * share:.1f}%, "
                             f"mean {mean:.4f} um\n")
        share = weight[signal & ~found].sum() / weight[signal].sum()
        table.append(f"spacing {layer_name} {name} {spacings[-1]:.3f} none {share:.4f} none")
        report.write(f"{layer_name} {name} neighbour none within {spacings[-1]:.3f} um: {100 * share:.1f}%\n")

    # Measure the cover by every other layer, and the nearest covered layer below and above
    below = numpy.zeros(len(owner), dtype=numpy.int64)
    above = numpy.zeros(len(owner), dtype=numpy.int64)
    x, y = (along, middle) if horizontal else (middle, along)
    for other in range(1, 10):
        if other == number:
            continue
        covered = layers[f"M{other}"].covers(x, y)
        share = weight[covered & signal].sum() / weight[signal].sum()
        table.append(f"cover {layer_name} M{other} {share:.4f}")
        report.write(f"{layer_name} covered by M{other}: {100 * share:.1f}%\n")
        if other < number:
            below = numpy.where(covered, other, below)
        elif other > number:
            above = numpy.where(covered & (above == 0), other, above)
    for under in range(0, number):
        for over in list(range(number + 1, 10)) + [0]:
            inside = signal & (below == under) & (above == over)
            share = weight[inside].sum() / weight[signal].sum()
            if share >= 0.0005:
                table.append(f"context {layer_name} {under} {over} {share:.4f}")
    report.write(f"{layer_name} nearest below: " + ", ".join(
        f"{'substrate' if under == 0 else f'M{under}'} {100 * weight[signal & (below == under)].sum() / weight[signal].sum():.1f}%" for under in range(number)) + "\n")
    report.write(f"{layer_name} nearest above: " + ", ".join(
        f"{'none' if over == 0 else f'M{over}'} {100 * weight[signal & (above == over)].sum() / weight[signal].sum():.1f}%" for over in list(range(number + 1, 10)) + [0]) + "\n")

report.close()
with open(table_path, "w") as channel:
    channel.write("\n".join(table) + "\n")
print(f"routing_density: wrote {table_path} and {os.path.join(reports, 'routing_density.txt')}", flush=True)
