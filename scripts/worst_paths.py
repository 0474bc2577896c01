#!/usr/bin/env python3
# Worst paths of a timing report
#
# Reads a path report in OpenSTA's full format (setup or hold) and prints, for the first paths, the
# start and end points, the slack, the clock skew and the data path's delay and its largest stage, so
# that a run record can say what dominates each path. Wire delay is folded into the stage it drives.

import re
import sys


def parse_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        kind = re.search(r"^Path Type: (max|min)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and kind and slack):
            raise ValueError("unparsed path:\n" + block[:400])
        arrival, required = block.split("data arrival time", 1)
        paths.append({
            "start": start.group(1),
            "end": end.group(1),
            "kind": kind.group(1),
            "slack": float(slack.group(1)) * 1e3,
            "launch": stages(arrival),
            "launch_edge": edge(arrival),
            "capture": stages(required.split("data required time", 1)[0]),
            "capture_edge": edge(required),
        })
    return paths


# Read the rows of one half of a path: delay, time, and whether the row is a cell output or a pin
def stages(text):
    rows = []
    for line in text.splitlines():
        fields = line.split()
        match = re.match(r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?",
                         line)
        if not match or not fields:
            continue
        delay = float(match.group(4)) * 1e3
        time = float(match.group(5)) * 1e3
        pin = match.group(7)
        cell = match.group(8)
        rows.append({"delay": delay, "time": time, "pin": pin, "cell": cell, "driver": match.group(1) is not None})
    return rows


def edge(text):
    match = re.search(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)", text, re.M)
    if not match:
        raise ValueError("no clock edge in a path")
    return float(match.group(2)) * 1e3


def is_clock_pin(pin):
    return pin.endswith("/CLK") or pin.endswith("/rclk") or pin.endswith("/wclk")


def summary(path):
    launch = path["launch"]
    capture = path["capture"]
    clock_pin = next((index for index, row in enumerate(launch) if is_clock_pin(row["pin"])), None)
    capture_clock = next((row["time"] for row in capture if is_clock_pin(row["pin"])), None)
    if clock_pin is None:
        launch_clock = None
        data = launch
    else:
        launch_clock = launch[clock_pin]["time"] - path["launch_edge"]
        data = launch[clock_pin + 1:]
    delay = sum(row["delay"] for row in data)
    stages_count = sum(1 for row in data if row["driver"])
    largest = max(data, key=lambda row: row["delay"]) if data else None
    parts = [f"data {delay:.1f} ps in {stages_count} stages"]
    if launch_clock is None:
        parts.append("launched at a port")
    if capture_clock is not None and launch_clock is not None:
        parts.append(f"skew {capture_clock - path['capture_edge'] - launch_clock:+.1f} ps")
    if largest is not None:
        parts.append(f"largest {largest['delay']:.1f} ps at {largest['pin']}"
                     + (f" ({largest['cell']})" if largest["cell"] else ""))
    return ", ".join(parts)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: worst_paths.py REPORT [COUNT]")
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 3
    with open(sys.argv[1]) as report:
        paths = parse_paths(report.read())
    if len(paths) < count:
        sys.exit(f"worst_paths: FAIL {sys.argv[1]} holds {len(paths)} paths, {count} were asked for")
    for path in paths[:count]:
        print(f"{path['slack']:+.1f} ps  {path['start']} -> {path['end']}")
        print(f"    {summary(path)}")


if __name__ == "__main__":
    main()
