# Copy of a SPEF with one net's resistances scaled

import re
import sys

source, target, net, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(source).read()
names = {name: index for index, name in re.findall(r"^\*(\d+) (\S+)$", text, re.M)}
key = "*" + names[net] if net in names else net
start = text.index(f"*D_NET {key} ")
end = text.index("*END", start)
section = text[start:end]
head, _, rest = section.partition("*RES")
lines = []
for line in rest.splitlines(keepends=True):
    fields = line.split()
    if len(fields) >= 4:
        line = line.replace(fields[3], f"{float(fields[3]) * factor:.6g}", 1)
    lines.append(line)
text = text[:start] + head + "*RES" + "".join(lines) + text[end:]
open(target, "w").write(text)
print(f"spef_scale_net: {net} resistance scaled by {factor} into {target}")
