#!/usr/bin/env python3
"""Supply wiring of two DEF files compared shape by shape."""

import argparse
import collections
import re
import sys

SHAPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\S+))?\s+(.*)")


def special_shapes(path):
    shapes = {}
    net = None
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
                shapes.setdefault(net, collections.Counter())
            match = SHAPE.search(line)
            if match:
                layer, width, kind, rest = match.groups()
                rest = " ".join(rest.replace(";", "").split())
                shapes[net][(layer, width, kind or "", rest)] += 1
    if not shapes:
        sys.exit(f"grid_compare: FAIL no special net in {path}")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("rebuilt")
    parser.add_argument("--show", type=int, default=10)
    arguments = parser.parse_args()

    reference = special_shapes(arguments.reference)
    rebuilt = special_shapes(arguments.rebuilt)
    differences = 0
    for net in sorted(set(reference) | set(rebuilt)):
        before = reference.get(net, collections.Counter())
        after = rebuilt.get(net, collections.Counter())
        missing = before - after
        extra = after - before
        print(f"grid_compare: {net} {sum(before.values())} shapes in the reference, {sum(after.values())} rebuilt, "
              f"{sum(missing.values())} missing, {sum(extra.values())} extra")
        for label, group in (("missing", missing), ("extra", extra)):
            by_kind = collections.Counter()
            for (layer, width, kind, rest), count in group.items():
                by_kind[(layer, kind, "via" if not rest.endswith(")") else "wire")] += count
            for (layer, kind, shape), count in sorted(by_kind.items()):
                print(f"grid_compare:   {label} {count} {layer} {kind or '-'} {shape}")
            for (layer, width, kind, rest), count in sorted(group.items())[:arguments.show]:
                print(f"grid_compare:     {label} {layer} {width} {kind} {rest} x{count}")
        differences += sum(missing.values()) + sum(extra.values())
    if differences:
        print(f"grid_compare: FAIL {differences} shapes differ")
        sys.exit(1)
    else:
        print("grid_compare: PASS same supply wiring")


if __name__ == "__main__":
    main()
