# Two small GDS files for the layer comparison's self-test

import sys

import klayout.db as db

before_path, after_path, moved = sys.argv[1], sys.argv[2], sys.argv[3]

# Draw an M4 pad and an M6 wire, and drop the pad in the second file
for path, pad, shift in ((before_path, True, 0), (after_path, False, 48 if moved == "M6" else 0)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pair")
    if pad:
        top.shapes(layout.layer(40, 0)).insert(db.Box(0, 0, 320, 96))
    top.shapes(layout.layer(60, 0)).insert(db.Box(shift, 0, shift + 32, 2000))
    layout.write(path)
