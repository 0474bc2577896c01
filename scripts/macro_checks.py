#!/usr/bin/env python3
"""Macro check values against the derated view."""

import argparse
import re
import sys


def fail(message):
    print(f"macro_checks: FAIL {message}")
    sys.exit(1)


def block(text, start):
    """Return the body of the group whose opening brace is at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def groups(text, kind):
    """Yield (argument, body) of every group of a kind directly or further inside text."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        yield match.group(1).strip(), block(text, match.start())


def view_values(libraries):
    """Map (cell, port, check, edge) to the set of constraint values in ps of every macro view."""
    values = {}
    for path in libraries:
        with open(path) as source:
            text = re.sub(r"\\\n", " ", source.read())
        for cell, cell_body in groups(text, "cell"):
            for kind in ("pin", "bus"):
                for port, port_body in groups(cell_body, kind):
                    for _, timing in groups(port_body, "timing"):
                        found = re.search(r"timing_type\s*:\s*(setup|hold)_rising\s*;", timing)
                        if not found:
                            continue
                        for edge in ("rise", "fall"):
                            for _, table in groups(timing, f"{edge}_constraint"):
                                numbers = re.search(r"values\s*\((.*?)\)\s*;?", table, re.S)
                                if not numbers:
                                    fail(f"{path}: {cell}/{port} has a {edge} {found.group(1)} table without values")
                                entries = [float(item) * 1000 for item in re.findall(r"-?[0-9.]+(?:e-?\d+)?", numbers.group(1))]
                                values.setdefault((cell, port, found.group(1), edge), set()).update(entries)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factor", type=float, required=True, help="derate of the check values")
    parser.add_argument("--liberty", action="append", required=True, help="macro view")
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--logs", nargs="+", required=True, help="logs of the timer sessions")
    arguments = parser.parse_args()

    # Read the values that the sessions reported, and any warning on the constraints
    reported = {}
    warnings = []
    for path in arguments.logs:
        with open(path) as log:
            for line in log:
                words = line.split()
                if line.startswith("macro_checks: value ") and len(words) == 9:
                    _, _, mode, corner, pin, cell, check, edge, value = words
                    reported[(mode, corner, pin, check, edge)] = (cell, float(value))
                elif "WARNING" in line and re.search(r"ignor|derate|\.sdc\b", line, re.I):
                    warnings.append(f"{path}: {line.strip()}")
    for warning in warnings:
        print(f"macro_checks: MISS warning on the constraints: {warning}")

    # Hold every value to the view's value times the factor
    views = view_values(arguments.liberty)
    misses = len(warnings)
    for mode in arguments.modes:
        for corner in arguments.corners:
            for pin in arguments.pins:
                for check in ("setup", "hold"):
                    for edge in ("rise", "fall"):
                        key = (mode, corner, pin, check, edge)
                        if key not in reported:
                            print(f"macro_checks: MISS no {check} value for {pin} ({edge}) in {mode} at {corner}")
                            misses += 1
                            continue
                        cell, value = reported[key]
                        port = re.sub(r"\[\d+\]$", "", pin.split("/")[-1])
                        table = views.get((cell, port, check, edge))
                        if not table:
                            fail(f"no {check} {edge} constraint of {cell}/{port} in {' '.join(arguments.liberty)}")
                        if len(table) != 1:
                            fail(f"{cell}/{port} {check} {edge} values depend on slew ({sorted(table)} ps), "
                                 "so the view gives no single value to derate")
                        view = next(iter(table))
                        expected = view * arguments.factor
                        verdict = "ok" if abs(value - expected) < 0.01 else "MISS"
                        print(f"macro_checks: {mode} {corner} {pin} {check} {edge} {value:.2f} ps, "
                              f"view {view:.2f} ps times {arguments.factor:.2f} is {expected:.2f} ps: {verdict}")
                        if verdict != "ok":
                            misses += 1
    if misses:
        fail(f"{misses} check values or warnings miss the view's values times {arguments.factor:.2f}")
    print(f"macro_checks: PASS every setup and hold value is the view's times {arguments.factor:.2f}")


if __name__ == "__main__":
    main()
