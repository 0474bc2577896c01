#!/usr/bin/env python3
# DRC windows of an ECO's nets

import argparse
import math
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402


def say(message):
    print(f"eco_drc_windows: {message}", flush=True)


# Read the die and the bounding box of every wire, via and patch of the named nets
def net_boxes(layout, names):
    boxes = {}
    die = None
    units = None
    section = False
    statement = []
    with open(layout) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(values) != 4:
                    raise drc_windows.Unreadable(f"{layout}:{number}: cannot read the die area")
                die = values
            elif text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif re.match(r"^NETS \d+ ;$", text):
                section = True
            elif text == "END NETS":
                section = False
            elif section:
                statement.append(text)
                if not text.endswith(";"):
                    continue
                whole = " ".join(statement)
                statement = []
                name = whole.split()[1]
                if name not in names:
                    continue
                points = []
                for path in re.split(r"\+ ROUTED|\bNEW\b", whole)[1:]:
                    last = None
                    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", path):
                        if last is None and "*" in (x, y):
                            raise drc_windows.Unreadable(f"{layout}: net {name} starts a path with '*'")
                        point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                        points.append(point)
                        last = point
                boxes[name] = points
    if die is None or units is None:
        raise drc_windows.Unreadable(f"{layout} has no die area or no distance units")
    missing = sorted(set(names) - set(boxes))
    if missing:
        raise drc_windows.Unreadable(f"{layout} lacks the nets {', '.join(missing[:5])}")
    return [value / units for value in die], {name: [(x / units, y / units) for x, y in points]
                                              for name, points in boxes.items()}


# Return the windows that the wiring of each net crosses
def eco_windows(layout, nets_path):
    with open(nets_path) as handle:
        names = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not names:
        raise drc_windows.Unreadable(f"{nets_path} names no net")
    die, points = net_boxes(layout, names)
    width, height = die[2] - die[0], die[3] - die[1]
    columns = math.ceil(width / drc_windows.WINDOW_UM - 1e-6)
    rows = math.ceil(height / drc_windows.WINDOW_UM - 1e-6)
    pitch_x, pitch_y = width / columns, height / rows
    windows = {}
    unrouted = []
    for name, found in points.items():
        if not found:
            unrouted.append(name)
            continue
        for x, y in found:
            column = min(columns - 1, int((x - die[0]) / pitch_x))
            row = min(rows - 1, int((y - die[1]) / pitch_y))
            windows.setdefault(row * columns + column, set()).add(name)
        # A straight wire between two points also crosses the windows in between
        for (x1, y1), (x2, y2) in zip(found, found[1:]):
            if x1 != x2 and y1 != y2:
                continue
            low_column, high_column = sorted(min(columns - 1, int((x - die[0]) / pitch_x)) for x in (x1, x2))
            low_row, high_row = sorted(min(rows - 1, int((y - die[1]) / pitch_y)) for y in (y1, y2))
            for row in range(low_row, high_row + 1):
                for column in range(low_column, high_column + 1):
                    windows.setdefault(row * columns + column, set()).add(name)
    if unrouted:
        raise drc_windows.Unreadable(f"the ECO nets {', '.join(unrouted)} have no wiring in {layout}")
    return columns, rows, windows


def write_table(path, config, gds_sha, columns, rows, draws, windows, target):
    total = columns * rows
    counts = [0] * total
    lines = []
    checked = set()
    for draw in draws:
        drawn = [int(window) for window in draw["windows"].split(",")]
        new = len(set(drawn) - checked)
        checked |= set(drawn)
        for window in drawn:
            counts[window] += 1
        lines.append(f"{draw['label']:<14} {len(drawn):>7} {new:>5} {len(checked):>8} {draw['markers']:>8} "
                     f"{draw['violations']:>7}   {draw['status']:<7} {draw['out']}")
    left = [window for window in range(total) if not counts[window]]
    eco_left = sorted(set(windows) - checked)
    text = [
        f"DRC windows of {config} checked by sign-off's deck over seeds, GDS sha256 {gds_sha}",
        "",
        f"The die holds {columns} x {rows} = {total} windows, numbered {columns} x row + column from the south-west "
        "corner.",
        f"The ECO's nets cross {len(windows)} windows, and the draws go on until each of them and at least {target} "
        "windows in all are checked.",
        "",
        f"{'Draw':<14} {'Windows':>7} {'New':>5} {'Checked':>8} {'Markers':>8} {'Judged':>7}   {'Result':<7} Folder",
        *lines,
        "",
        f"Checked {len(checked)} of {total} windows in {len(draws)} draws, {len(left)} never drawn.",
        "",
        "Windows of the ECO's nets (window: draws, nets):",
    ]
    for window in sorted(windows):
        names = sorted(windows[window])
        text.append(f"  {window:>3}: {counts[window]:>2}, {' '.join(names[:6])}{' ...' if len(names) > 6 else ''}")
    text += ["", "Draws per window, north row first ('E' marks an ECO window never drawn, '.' any other):"]
    for row in reversed(range(rows)):
        cells = []
        for column in range(columns):
            window = row * columns + column
            cells.append(f"{counts[window]:>2}" if counts[window] else (" E" if window in windows else " ."))
        text.append(f"row {row:>2}  {' '.join(cells)}")
    text += ["", "Windows never drawn: " + (" ".join(str(window) for window in left) or "none"),
             "ECO windows never drawn: " + (" ".join(str(window) for window in eco_left) or "none")]
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return checked, left, eco_left


def main():
    parser = argparse.ArgumentParser(description="sign-off DRC draws until every window of an ECO's nets is checked")
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--target", type=int, required=True, help="windows to check in all, beside the ECO's")
    parser.add_argument("--draws", type=int, default=60, help="most seeds to run")
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--cores", type=int, default=8)
    parser.add_argument("--out-prefix", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--windows-only", action="store_true", help="list the ECO's windows and run no draw")
    arguments = parser.parse_args()

    try:
        columns, rows, windows = eco_windows(arguments.layout, arguments.nets)
        say(f"the ECO's nets cross {len(windows)} of the {columns * rows} windows: "
            f"{' '.join(str(window) for window in sorted(windows))}")
        if arguments.windows_only:
            return 0
        name, gds = drc_windows.config_gds(arguments.config)
        gds_sha = drc_windows.file_sha256(gds)
        say(f"{arguments.config}: GDS {gds}, sha256 {gds_sha}")
        os.makedirs(os.path.dirname(arguments.log) or ".", exist_ok=True)
        draws = []
        with open(arguments.log, "w") as handle:
            handle.write(f"# DRC draws of {arguments.config}, GDS {gds}\n")

        # Run one draw at a time, reusing a finished run of the same configuration on the same GDS
        for seed in range(arguments.first_seed, arguments.first_seed + arguments.draws):
            checked = set().union(*(set(int(window) for window in draw["windows"].split(",")) for draw in draws))
            if set(windows) <= checked and len(checked) >= arguments.target:
                break
            out = f"{arguments.out_prefix}{seed}"
            if drc_windows.recorded_run(out) == (name, gds_sha):
                say(f"seed {seed}: reusing {out}")
            else:
                command = ["signoff", "run", arguments.config, "--only", "drc", "--seed", str(seed),
                           "-j", str(arguments.cores), "--out", out]
                say(f"seed {seed}: {' '.join(command)} > {out}.log")
                start = time.time()
                with open(f"{out}.log", "w") as log:
                    code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
                say(f"seed {seed}: sign-off ended with exit {code} after {time.time() - start:.0f} s")
                if code not in (0, 1):
                    raise drc_windows.Unreadable(f"sign-off could not run the draw of seed {seed}; see {out}.log")
            draw = drc_windows.read_draw(out, f"seed-{seed}")
            if draw["gds_sha256"] != gds_sha:
                raise drc_windows.Unreadable(f"{out} checked another GDS than {gds}")
            if (int(draw["columns"]), int(draw["rows"])) != (columns, rows):
                raise drc_windows.Unreadable(f"{out} has a grid of {draw['columns']} x {draw['rows']} windows")
            draws.append(draw)
            with open(arguments.log, "a") as handle:
                handle.write(drc_windows.draw_line(draw) + "\n")
            drawn = {int(window) for window in draw["windows"].split(",")}
            checked |= drawn
            say(f"seed-{seed}: {draw['status']}, {draw['violations']} judged violations, {draw['markers']} markers, "
                f"{len(drawn & set(windows))} ECO windows, {len(checked)} of {columns * rows} windows and "
                f"{len(set(windows) & checked)} of {len(windows)} ECO windows checked so far")
        if not draws:
            raise drc_windows.Unreadable("no draw ran")
        checked, left, eco_left = write_table(arguments.table, arguments.config, gds_sha, columns, rows, draws,
                                              windows, arguments.target)
    except (drc_windows.Unreadable, OSError) as error:
        say(f"FAIL {error}")
        return 2

    say(f"table written to {arguments.table}")
    say(f"checked {len(checked)} of {columns * rows} windows in {len(draws)} draws, {len(left)} never drawn: "
        f"{' '.join(str(window) for window in left) or 'none'}")
    say(f"ECO windows checked {len(set(windows) & checked)} of {len(windows)}, never drawn: "
        f"{' '.join(str(window) for window in eco_left) or 'none'}")
    failed = [draw for draw in draws if draw["status"] != "pass" or int(draw["violations"]) > 0]
    for draw in failed:
        say(f"draw {draw['label']} is {draw['status']} with {draw['violations']} judged violations: {draw['rules']}")
    misses = []
    if failed:
        misses.append(f"{len(failed)} draws found judged violations or did not pass")
    if eco_left:
        misses.append(f"{len(eco_left)} ECO windows were never drawn")
    if len(checked) < arguments.target:
        misses.append(f"{len(checked)} windows checked, fewer than {arguments.target}")
    if misses:
        say(f"FAIL {', '.join(misses)}")
        return 1
    say(f"PASS every ECO window and {len(checked)} windows in all were checked, and no draw found a judged violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
