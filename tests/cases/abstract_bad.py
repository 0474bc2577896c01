# Abstract bad input: a copy with the shapes of some pins on one layer moved

import sys

if len(sys.argv) != 6:
    sys.exit("usage: abstract_bad.py INPUT.lef OUTPUT.lef PINS LAYER DX_UM")
source_path, target_path, names, layer, shift = sys.argv[1:]
names = names.split(",")
shift = float(shift)

# Move every matching rectangle by the shift in x
pin = None
layer_now = None
moved = 0
with open(source_path) as source, open(target_path, "w") as target:
    for line in source:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer_now = words[1]
        elif words[:1] == ["RECT"] and pin in names and layer_now == layer:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            line = f"{indent}RECT  {x1 + shift:.3f} {y1:.3f} {x2 + shift:.3f} {y2:.3f} ;\n"
            moved += 1
        target.write(line)
print(f"abstract_bad: moved {moved} rectangles of {' '.join(names)} on {layer} by {shift} um")
if moved == 0:
    sys.exit("abstract_bad: no rectangle matched")
