#!/usr/bin/env python3
"""Static drop summaries side by side, per rail and per macro."""

import re
import sys

WORST = re.compile(r"^(VDD|VSS) worst (\S+) mV (\S+)% at (\S+) \((\S+), (\S+)\)$")
MACRO = re.compile(r"^(VDD|VSS) macro (\S+) mV (\S+)% (\S+)$")


def fail(message):
    print(f"drop_table: FAIL {message}")
    sys.exit(1)


def read_summary(path):
    worst = {}
    macros = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = WORST.match(line)
        if match:
            worst[match.group(1)] = (float(match.group(3)), match.group(4))
            continue
        match = MACRO.match(line)
        if match:
            macros[(match.group(4), match.group(1))] = float(match.group(3))
            continue
        fail(f"unparsed line in {path}: {line}")
    if set(worst) != {"VDD", "VSS"} or not macros:
        fail(f"no worst drop per rail or per macro in {path}")
    return worst, macros


def macro_type(name):
    return "payload" if "g_32x46" in name else "bank"


def main():
    runs = []
    for argument in sys.argv[1:]:
        label, path = argument.split("=", 1)
        runs.append((label, *read_summary(path)))
    if not runs:
        fail("no summary given")

    print("Worst drop per rail, % of the supply")
    print(f"{'run':<10} {'VDD':>7} {'VSS':>7}  worst VDD at / worst VSS at")
    for label, worst, macros in runs:
        print(f"{label:<10} {worst['VDD'][0]:>7.3f} {worst['VSS'][0]:>7.3f}  {worst['VDD'][1]} / {worst['VSS'][1]}")

    print()
    print("Worst drop of the macro rails per type, % of the supply")
    print(f"{'run':<10} {'bank VDD':>9} {'bank VSS':>9} {'payload VDD':>12} {'payload VSS':>12}")
    for label, worst, macros in runs:
        cells = []
        for kind in ("bank", "payload"):
            for net in ("VDD", "VSS"):
                values = [value for (name, rail), value in macros.items() if rail == net and macro_type(name) == kind]
                cells.append(max(values) if values else float("nan"))
        print(f"{label:<10} {cells[0]:>9.3f} {cells[1]:>9.3f} {cells[2]:>12.3f} {cells[3]:>12.3f}")

    print()
    print("Drop of each macro's rails, % of the supply (VDD/VSS)")
    names = sorted({name for _, _, macros in runs for name, _ in macros})
    print(f"{'macro':<42} " + " ".join(f"{label:>13}" for label, _, _ in runs))
    for name in names:
        cells = []
        for label, worst, macros in runs:
            vdd = macros.get((name, "VDD"))
            vss = macros.get((name, "VSS"))
            if vdd is None or vss is None:
                fail(f"no drop of {name} in run {label}")
            cells.append(f"{vdd:.3f}/{vss:.3f}")
        print(f"{name:<42} " + " ".join(f"{cell:>13}" for cell in cells))


if __name__ == "__main__":
    main()
