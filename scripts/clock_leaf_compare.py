#!/usr/bin/env python3
# Clock leaf before and after an ECO

import sys

FIGURES = [
    ("sinks", "Sinks", "{:.0f}"),
    ("pin_capacitance_ff", "Pin load (fF)", "{:.2f}"),
    ("wire_capacitance_ff", "Wire load (fF)", "{:.2f}"),
    ("total_capacitance_ff", "Total load (fF)", "{:.2f}"),
    ("latency_min_ps", "Earliest sink latency (ps)", "{:.1f}"),
    ("latency_max_ps", "Latest sink latency (ps)", "{:.1f}"),
    ("spread_ps", "Latency spread (ps)", "{:.1f}"),
]


def fail(message):
    print(f"clock_leaf_compare: FAIL {message}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    sinks = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "sink" and len(words) == 3:
                    sinks[words[1]] = float(words[2])
                elif len(words) == 2:
                    figures[words[0]] = words[1]
                else:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for key, _, _ in FIGURES:
        try:
            figures[key] = float(figures[key])
        except (KeyError, ValueError):
            fail(f"{path} lacks the figure {key}")
    if len(sinks) != figures["sinks"]:
        fail(f"{path} counts {figures['sinks']:.0f} sinks and lists {len(sinks)}")
    return figures, sinks


if len(sys.argv) != 5:
    fail("usage: clock_leaf_compare.py BEFORE AFTER PLAN TABLE")
before_path, after_path, plan_path, table_path = sys.argv[1:]
before, before_sinks = read_figures(before_path)
after, after_sinks = read_figures(after_path)
if before["leaf"] != after["leaf"]:
    fail(f"the figures are of two leaves, {before['leaf']} and {after['leaf']}")
leaf = after["leaf"]

# Read the flops that the plan hangs on the leaf
joined = set()
try:
    with open(plan_path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "leaf":
                if len(words) != 4:
                    fail(f"{plan_path}: cannot read '{line.strip()}'")
                if words[2] == leaf:
                    joined.add(f"{words[1]}/CLK")
except OSError as error:
    fail(f"cannot read {plan_path}: {error.strerror}")
if not joined:
    fail(f"{plan_path} hangs no flop on {leaf}")

# Hold the sinks to those of the release and the flops of the plan
added = sorted(set(after_sinks) - set(before_sinks))
lost = sorted(set(before_sinks) - set(after_sinks))
print(f"clock_leaf_compare: {leaf}, {len(before_sinks)} sinks before and {len(after_sinks)} after")
print(f"clock_leaf_compare: sinks added {' '.join(added) or 'none'}, removed {' '.join(lost) or 'none'}")
misses = []
if set(added) != joined or lost:
    misses.append(f"the sinks changed by {len(added)} added and {len(lost)} removed, the plan adds {' '.join(sorted(joined))}")

# Write the table
common = sorted(set(before_sinks) & set(after_sinks))
shift = [after_sinks[pin] - before_sinks[pin] for pin in common]
rows = [f"{'Figure':<28} {'Release 2.0':>12} {'Release 2.1':>12} {'Change':>9}"]
for key, title, style in FIGURES:
    rows.append(f"{title:<28} {style.format(before[key]):>12} {style.format(after[key]):>12} "
                f"{style.format(after[key] - before[key]):>9}")
lines = [
    f"Clock leaf {leaf} at SS, release 2.0 against release 2.1",
    "",
    f"Driver {after['driver']}",
    f"Release 2.0 {before['database']} with {before['spef']}",
    f"Release 2.1 {after['database']} with {after['spef']}",
    "",
    *rows,
    "",
    f"Sinks added: {' '.join(added) or 'none'}",
    f"Sinks removed: {' '.join(lost) or 'none'}",
    f"Latency change of the {len(common)} sinks of both releases: {min(shift):+.1f} to {max(shift):+.1f} ps",
    "",
    f"{'Sink':<52} {'2.0 (ps)':>9} {'2.1 (ps)':>9}",
]
for pin in sorted(set(before_sinks) | set(after_sinks)):
    old = f"{before_sinks[pin]:.1f}" if pin in before_sinks else "-"
    new = f"{after_sinks[pin]:.1f}" if pin in after_sinks else "-"
    lines.append(f"{pin:<52} {old:>9} {new:>9}")
with open(table_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for row in rows:
    print(f"clock_leaf_compare: {row}")
print(f"clock_leaf_compare: latency change of the {len(common)} sinks of both releases {min(shift):+.1f} to "
      f"{max(shift):+.1f} ps")
print(f"clock_leaf_compare: table written to {table_path}")
for miss in misses:
    print(f"clock_leaf_compare: MISS {miss}")
if misses:
    fail("sinks")
print(f"clock_leaf_compare: PASS {leaf} gained exactly the plan's {len(joined)} flops")
