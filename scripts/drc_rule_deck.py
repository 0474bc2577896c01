# Run-time deck of a few rules of the flow's DRC deck

import re
import sys

deck, out = sys.argv[1], sys.argv[2]
rules = sys.argv[3:]

# Keep the set-up and the layer inputs, which run up to the last input line, then each line that writes one of the
# rules
lines = open(deck).read().split("\n")
start = next(index for index, line in enumerate(lines) if line.strip().startswith("<text>"))
end = next(index for index, line in enumerate(lines) if line.strip().startswith("</text>"))
inputs = max(index for index in range(start, end) if re.search(r"=\s*input\(", lines[index]))
kept = lines[:inputs + 1]
found = set()
for line in lines[inputs + 1:end]:
    outputs = re.findall(r'\.output\("([^"]+)"', line)
    if any(rule in outputs for rule in rules):
        kept.append(line)
        found.update(rule for rule in rules if rule in outputs)
kept += lines[end:]
missing = [rule for rule in rules if rule not in found]
if missing:
    sys.exit(f"drc_rule_deck: FAIL, {deck} writes no {' '.join(missing)}")
open(out, "w").write("\n".join(kept))
print(f"drc_rule_deck: {out} holds {', '.join(rules)} of {deck}")
