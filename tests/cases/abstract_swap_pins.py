# Abstract bad input: a copy with the shapes of two pins swapped

import sys

if len(sys.argv) != 5:
    sys.exit("usage: abstract_swap_pins.py INPUT.lef OUTPUT.lef PIN PIN")
source_path, target_path, first, second = sys.argv[1:]

# Collect the shape lines of both pins
with open(source_path) as source:
    lines = source.readlines()
shapes = {first: [], second: []}
pin = None
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
        pin = None
    elif words[:1] in (["LAYER"], ["RECT"]) and pin in shapes:
        shapes[pin].append(line)
for name, found in shapes.items():
    if not found:
        sys.exit(f"abstract_swap_pins: pin {name} has no shape")
if len(shapes[first]) != len(shapes[second]):
    sys.exit(f"abstract_swap_pins: {first} and {second} have different numbers of shape lines")

# Write each pin's shapes in place of the other's
swapped = {first: iter(shapes[second]), second: iter(shapes[first])}
with open(target_path, "w") as target:
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        elif words[:1] in (["LAYER"], ["RECT"]) and pin in swapped:
            line = next(swapped[pin])
        target.write(line)
print(f"abstract_swap_pins: swapped the shapes of {first} and {second}")
