# Release 1.1 layout picture with the ECO's new cells

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, def_path, cell_list, picture = sys.argv[1:5]

# Find each new cell's place in the DEF, which is in nanometres
names = {line.split()[1] for line in open(cell_list) if line.startswith("cell ")}
text = open(def_path).read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = []
for match in re.finditer(r"-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    if match.group(1).replace("\\", "") in names:
        places.append((int(match.group(2)) / 1000, int(match.group(3)) / 1000))
print(f"in_order_picture: {len(places)} of {len(names)} new cells found")
if len(places) != len(names):
    sys.exit("in_order_picture: FAIL, some new cells are not in the DEF")

# Mark each new cell with a 2 um square on a layer of its own
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
marker = layout.layer(1000, 0)
for x, y in places:
    top.shapes(marker).insert(db.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0))

# Draw the outline, the first metal (rows and cells, with the macros left blank) and the markers
view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
shown = {(235, 0), (19, 0), (20, 0), (1000, 0)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    key = (info.layer, info.datatype) if info is not None else None
    node.visible = key in shown
    if key == (1000, 0):
        node.fill_color = 0xff0000
        node.frame_color = 0xff0000
        node.dither_pattern = 0
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(picture, 1600, 800)
print(f"in_order_picture: wrote {picture}")
