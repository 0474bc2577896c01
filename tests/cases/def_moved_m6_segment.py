#!/usr/bin/env python3
# DEF with one M6 segment moved

import re
import sys

if len(sys.argv) != 4:
    print("usage: def_moved_m6_segment.py LAYOUT.def OUTPUT.def OFFSET_DBU")
    sys.exit(2)
source_path, output_path, offset = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Shift the first two-point M6 wire of the NETS section across its own direction
segment = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M6 )\( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)(.*)$")
in_nets = False
net = None
moved = None
with open(source_path) as source, open(output_path, "w") as output:
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and line.lstrip().startswith("- "):
            net = line.split()[1]
        if in_nets and moved is None:
            match = segment.match(line.rstrip("\n"))
            if match and "*" in match.group(4, 5):
                head, x1, y1, x2, y2, tail = match.groups()
                if x2 == "*":
                    line = f"{head}( {int(x1) + offset} {y1} ) ( * {y2} ){tail}\n"
                else:
                    line = f"{head}( {x1} {int(y1) + offset} ) ( {x2} * ){tail}\n"
                moved = net
        output.write(line)
if moved is None:
    print(f"def_moved_m6_segment: {source_path} has no two-point M6 wire in its nets")
    sys.exit(1)
print(f"def_moved_m6_segment: moved an M6 segment of {moved} by {offset} DBU into {output_path}")
