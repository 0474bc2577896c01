# Point release layout picture with the changed via stacks

import sys

import klayout.db as db
import klayout.lay as lay

gds, removed, picture = sys.argv[1:4]
zoom = [float(value) for value in sys.argv[4].split(",")] if len(sys.argv) > 4 else None

# Read the places of the stacks whose V4 cut and M4 pad were left out
places = []
for line in open(removed):
    words = line.split()
    if words and words[0] == "stack":
        places.append((float(words[4]), float(words[5])))
print(f"drcfix_picture: {len(places)} changed stacks")
if not places:
    sys.exit("drcfix_picture: FAIL, no stack in the list")

# Mark each changed stack with a square on a layer of its own
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
marker = layout.layer(1000, 0)
half = 0.25 if zoom else 0.8
for x, y in places:
    top.shapes(marker).insert(db.DBox(x - half, y - half, x + half, y + half))

# Draw the outline, M4, M9 and the markers
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
colours = {(1000, 0): 0xff0000, (40, 0): 0x7090c0, (90, 0): 0xc0c0c0, (235, 0): 0x000000}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    key = (info.layer, info.datatype) if info is not None else None
    node.visible = key in colours
    if key in colours:
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0 if key == (1000, 0) else 1
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
if zoom:
    view.zoom_box(db.DBox(*zoom))
else:
    view.zoom_fit()
view.save_image(picture, 1600, 800)
print(f"drcfix_picture: wrote {picture}")
