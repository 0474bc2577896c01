#!/usr/bin/env python3
"""Layer RC that a flow variant estimated with, and the layer RC correlation on it."""

import argparse
import os
import re
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Stages whose repair closes on the estimate: placement, clock tree and global route
REPAIR_STAGES = ["3_3_place_gp", "3_4_place_resized", "4_1_cts", "5_1_grt"]


def fail(message):
    print(f"flow_layer_rc: FAIL {message}")
    sys.exit(1)


def layer_values(path):
    """Read R (kohm/um) and C (fF/um) per layer from a layer RC file."""
    values = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$", line)
            if found:
                values[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        fail(f"{path} has no set_layer_rc line for {' '.join(missing)}")
    return values


def check(arguments):
    """Hold every stage log that sourced a layer RC to the file that the check judges."""
    judged = os.path.realpath(arguments.layer_rc)
    if not os.path.isfile(judged):
        fail(f"missing {arguments.layer_rc}")
    if not os.path.isdir(arguments.logs):
        fail(f"missing the flow's log folder {arguments.logs}")
    sourced = {}
    for name in sorted(os.listdir(arguments.logs)):
        if not name.endswith(".log"):
            continue
        with open(os.path.join(arguments.logs, name)) as log:
            paths = re.findall(r"^source (\S+/(?:layer_rc|setRC)\.tcl)\s*$", log.read(), re.M)
        if paths:
            sourced[name[:-4]] = paths
    missing = [stage for stage in REPAIR_STAGES if stage not in sourced]
    if missing:
        fail(f"no layer RC is named in the logs of {' '.join(missing)} in {arguments.logs}")
    others = sorted({path for paths in sourced.values() for path in paths if os.path.realpath(path) != judged})
    if others:
        fail(f"the flow read {' '.join(others)}, which is not {arguments.layer_rc}")
    if arguments.density:
        with open(arguments.density) as table:
            source = table.readline().strip().lstrip("# ")
        with open(judged) as layer_rc:
            named = [line[len("# Routing density: "):].strip() for line in layer_rc if line.startswith("# Routing density: ")]
        if named != [source]:
            fail(f"{arguments.layer_rc} was not derived from {arguments.density} ({source}), but from {' '.join(named) or 'no table'}")
    first_log = min(os.path.getmtime(os.path.join(arguments.logs, stage + ".log")) for stage in sourced)
    if os.path.getmtime(judged) > first_log:
        fail(f"{arguments.layer_rc} was written after the flow read it, so it may not hold the values that the flow used")
    print(f"flow_layer_rc: {len(sourced)} stage logs in {arguments.logs}, placement, clock tree and global route among "
          f"them, read {arguments.layer_rc} and no other layer RC")


def compare(arguments):
    """Print the extracted medians against the judged layer RC and, for comparison only, the re-derived one."""
    judged = layer_values(arguments.judged)
    rederived = layer_values(arguments.rederived) if arguments.rederived else None
    extracted = {}
    with open(arguments.check_log) as log:
        for line in log:
            found = re.match(r"rc_correlation: (M\d), .*: R (\S+) kohm/um against \S+ \((\S+)%\), "
                             r"C (\S+) fF/um against \S+ \((\S+)%\)", line)
            if found:
                extracted[found.group(1)] = tuple(float(found.group(index)) for index in range(2, 6))
    missing = [layer for layer in LAYERS if layer not in extracted]
    if missing:
        fail(f"{arguments.check_log} gives no extracted median for {' '.join(missing)}")
    print(f"flow_layer_rc: judged, the flow's own layer RC {arguments.judged}")
    if rederived:
        print(f"flow_layer_rc: comparison only, not judged, the layer RC re-derived from this layout's density "
              f"{arguments.rederived}")
    # The judged errors are the check's own, the others come from its medians as printed
    for layer in LAYERS:
        resistance, resistance_error, capacitance, capacitance_error = extracted[layer]
        line = (f"flow_layer_rc: {layer} extracted R {1000 * resistance:.2f} ohm/um, C {capacitance:.4f} fF/um; "
                f"flow R {1000 * judged[layer][0]:.2f} ({resistance_error:+.1f}%), "
                f"C {judged[layer][1]:.4f} ({capacitance_error:+.1f}%)")
        if rederived:
            line += (f"; re-derived R {1000 * rederived[layer][0]:.2f} ({100 * (resistance / rederived[layer][0] - 1):+.1f}%), "
                     f"C {rederived[layer][1]:.4f} ({100 * (capacitance / rederived[layer][1] - 1):+.1f}%)")
        print(line)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check", help="the flow's stage logs read exactly this layer RC")
    check_parser.add_argument("--logs", required=True, help="the flow variant's log folder")
    check_parser.add_argument("--layer-rc", required=True)
    check_parser.add_argument("--density", help="the routing density table that the layer RC must come from")
    compare_parser = commands.add_parser("compare", help="extracted medians against the judged and re-derived values")
    compare_parser.add_argument("--check-log", required=True, help="the layer RC correlation's log")
    compare_parser.add_argument("--judged", required=True)
    compare_parser.add_argument("--rederived")
    arguments = parser.parse_args()
    if arguments.command == "check":
        check(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
