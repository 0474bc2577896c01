# Copy of a GDS with two M2 squares 10 nm apart at a point

import sys

import klayout.db as db

source, target, x, y = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
m2 = layout.layer(20, 0)
top.shapes(m2).insert(db.DBox(x, y, x + 0.1, y + 0.1))
top.shapes(m2).insert(db.DBox(x + 0.11, y, x + 0.21, y + 0.1))
layout.write(target)
print(f"drc_add_spacing: two M2 squares 10 nm apart at ({x}, {y}) into {target}")
