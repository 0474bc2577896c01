# Spare spacing bad input: two neighbouring groups taken out and one spare flop's SI on a functional net

import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: spare_spacing_bad.py INPUT.def OUTPUT.def GROUP GROUP FLOP_GROUP")
source_path, target_path = sys.argv[1:3]
removed = {int(group) for group in sys.argv[3:5]}
flop_group = int(sys.argv[5])

# Split the DEF into plain lines and the statements of its components and nets
with open(source_path) as source:
    lines = source.read().split("\n")
output = []
section = None
statement = []
kept = {}
flop = None
functional = None
for line in lines:
    text = line.strip()
    if section is None:
        match = re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;$", text)
        if match:
            section = match.group(1)
            kept[section] = []
            output.append(section)
        else:
            output.append(line)
        continue
    if text == f"END {section}":
        section = None
        output.append(line)
        continue
    statement.append(line)
    if text.endswith(";"):
        kept[section].append(statement)
        statement = []

# Take out the two groups' cells and tie nets
spare = re.compile(r"^\s*- spare_(\d+)_(\S+) (\S+)")
components = []
for entry in kept["COMPONENTS"]:
    match = spare.match(entry[0])
    if match and int(match.group(1)) in removed:
        continue
    if match and flop is None and int(match.group(1)) == flop_group and match.group(3).startswith("SDFH"):
        flop = f"spare_{flop_group}_{match.group(2)}"
    components.append(entry)
if flop is None:
    sys.exit(f"spare_spacing_bad: group {flop_group} has no spare flop")
nets = []
for entry in kept["NETS"]:
    name = entry[0].split()[1]
    if any(name == f"spare_{group}_tie_low" for group in removed):
        continue
    nets.append(entry)

# Move the flop's SI from its tie net to the first functional net
for entry in nets:
    name = entry[0].split()[1]
    if name == f"spare_{flop_group}_tie_low":
        entry[:] = [line.replace(f"( {flop} SI ) ", "").replace(f" ( {flop} SI )", "") for line in entry]
    elif functional is None and not name.startswith("spare_") and "(" in entry[0]:
        functional = name
        entry[0] = entry[0].replace(f"- {name} ", f"- {name} ( {flop} SI ) ", 1)
print(f"spare_spacing_bad: took out groups {' and '.join(str(group) for group in sorted(removed))}, "
      f"and put {flop}/SI on net {functional}")

# Write the DEF with the new counts
with open(target_path, "w") as target:
    for line in output:
        if line in ("COMPONENTS", "NETS"):
            entries = components if line == "COMPONENTS" else nets
            target.write(f"{line} {len(entries)} ;\n")
            for entry in entries:
                target.write("\n".join(entry) + "\n")
        else:
            target.write(line + "\n")
