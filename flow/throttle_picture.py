# Release 2.1 layout picture with the used spares and the ECO's nets

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, def_path, plan, net_list, picture = sys.argv[1:6]

# Read the used spares from the plan and the ECO's nets from the route list
spares = {line.split()[1] for line in open(plan) if line.startswith("spare ")}
nets = {line.strip() for line in open(net_list) if line.strip() and not line.startswith("#")}
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# Find each used spare's place
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = []
for match in re.finditer(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    if match.group(1).replace("\\", "") in spares:
        places.append((int(match.group(2)) / units, int(match.group(3)) / units))
print(f"throttle_picture: {len(places)} of {len(spares)} used spares found")
if len(places) != len(spares):
    sys.exit("throttle_picture: FAIL, some used spares are not in the DEF")

# Collect the wire segments of the ECO's nets
start = text.index("\nNETS ")
section = text[start:text.index("END NETS", start)]
segments = []
found = set()
for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", section, re.S):
    name = match.group(1).replace("\\", "")
    if name not in nets:
        continue
    found.add(name)
    for path in re.findall(r"(?:ROUTED|NEW)\s+M\d+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)", match.group(2)):
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", path)
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                segments.append((last, (x, y)))
            last = (x, y)
print(f"throttle_picture: {len(found)} of {len(nets)} ECO nets found, {len(segments)} wire segments")
if found != nets:
    sys.exit("throttle_picture: FAIL, some ECO nets are not in the DEF")

# Mark each used spare with a 2 um square and each ECO wire with a 0.5 um band, on layers of their own
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
spare_marker = layout.layer(1000, 0)
wire_marker = layout.layer(1001, 0)
for x, y in places:
    top.shapes(spare_marker).insert(db.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0))
for (x1, y1), (x2, y2) in segments:
    top.shapes(wire_marker).insert(db.DBox(min(x1, x2) / units - 0.25, min(y1, y2) / units - 0.25,
                                           max(x1, x2) / units + 0.25, max(y1, y2) / units + 0.25))

# Draw the outline, the first metal and the markers
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
colours = {(1000, 0): 0xff0000, (1001, 0): 0x0050ff}
shown = {(235, 0), (19, 0), (20, 0), (1000, 0), (1001, 0)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    key = (info.layer, info.datatype) if info is not None else None
    node.visible = key in shown
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(picture, 1600, 800)
print(f"throttle_picture: wrote {picture}")
