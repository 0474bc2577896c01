#!/usr/bin/env python3
# Free spares of an ECO layout

import argparse
import re
import sys


def say(message):
    print(f"spare_free: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="copy of an ECO DEF in which the spares that the ECO used are logic cells")
parser.add_argument("--plan", required=True, help="the ECO's plan, whose 'spare' lines name the spares that it used")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--count-as-free", action="append", default=[], metavar="SPARE",
                    help="a used spare to leave as a spare in the copy")
arguments = parser.parse_args()

# Read the used spares and their groups from the plan
used = {}
try:
    with open(arguments.plan) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] != "spare":
                continue
            match = re.fullmatch(r"spare_(\d+)_\S+", words[1]) if len(words) >= 3 else None
            if not match or match.group(1) != words[2]:
                fail(f"{arguments.plan}:{number}: cannot read the spare line '{line.strip()}'")
            used[words[1]] = int(words[2])
except OSError as error:
    fail(f"cannot read {arguments.plan}: {error.strerror}")
if not used:
    fail(f"{arguments.plan} names no used spare")
for name in arguments.count_as_free:
    if name not in used:
        fail(f"{name} is not a used spare of {arguments.plan}")
    del used[name]
    say(f"{name} is left as a free spare")
groups = sorted(set(used.values()))
say(f"{len(used)} used spares in groups {', '.join(str(group) for group in groups)}")

# Rename the used spares, so that the spacing check counts them as logic, and take their tied inputs off the tie nets
# The plan leaves the inputs that a used gate does not need on its group's tie net. Such a pin is dropped from the
# tie net of the copy only when it belongs to a used spare of that same group; any other pin stays and is judged.
renamed = {name: f"eco_{name}" for name in used}
connection = re.compile(r" \( (\S+) (\S+) \)")
found = set()
untied = []
section = None
net = None
try:
    source = open(arguments.layout)
except OSError as error:
    fail(f"cannot read {arguments.layout}: {error.strerror}")
with source, open(arguments.out, "w") as output:
    for line in source:
        stripped = line.strip()
        if re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS)\s+\d+\s*;$", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END "):
            section = None
        elif section == "COMPONENTS" and stripped.startswith("- "):
            name = stripped.split()[1]
            if name in renamed:
                line = line.replace(f"- {name} ", f"- {renamed[name]} ", 1)
                found.add(name)
        elif section == "NETS":
            if stripped.startswith("- "):
                net = stripped.split()[1]
            tie = re.fullmatch(r"spare_(\d+)_tie_low", net or "")

            def replace(match):
                instance, pin = match.groups()
                if instance not in renamed:
                    return match.group(0)
                if tie and used[instance] == int(tie.group(1)):
                    untied.append(f"{instance}/{pin}")
                    return ""
                return f" ( {renamed[instance]} {pin} )"
            line = connection.sub(replace, line)
        output.write(line)
missing = sorted(set(used) - found)
if missing:
    fail(f"{arguments.layout} lacks the used spares {', '.join(missing)}")
say(f"{len(found)} used spares renamed with the prefix eco_ in {arguments.out}")
say(f"{len(untied)} inputs of used spares left on their group's tie net: {', '.join(untied) or 'none'}")
