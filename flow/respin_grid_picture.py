# Macro grid picture: M8 straps, M9 straps and the V4 cuts of the stacks over one bank macro and its neighbours

import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1:3]
box = [float(value) for value in sys.argv[3].split(",")]

layout = db.Layout()
layout.read(gds)
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()

# Show the outlines, M8, M9 and V4
colours = {(235, 0): 0x000000, (80, 0): 0x30a030, (90, 0): 0xc0c0c0, (45, 0): 0xd02020}
shown = set()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    key = (info.layer, info.datatype) if info is not None else None
    node.visible = key in colours
    if key in colours:
        shown.add(key)
        node.fill_color = colours[key]
        node.frame_color = colours[key]
        node.dither_pattern = 0 if key in {(45, 0), (80, 0)} else 1
    layers.next()
missing = set(colours) - shown - {(235, 0)}
if missing:
    sys.exit(f"respin_grid_picture: FAIL, no layer {sorted(missing)} in {gds}")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(db.DBox(*box))
view.save_image(picture, 1600, 1000)
print(f"respin_grid_picture: wrote {picture}")
