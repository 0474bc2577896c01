#!/usr/bin/env python3
# DRC window union over seeds

import argparse
import glob
import hashlib
import json
import math
import os
import re
import signal
import subprocess
import sys
import time
import tomllib

WINDOW_UM = 10.0

# Via layers V1 to V8 in the kit's GDS layer map. Sign-off clips each window with its routing vias cut to the window
# and a halo of about 0.6 um, while cells and long wires that touch it are kept whole, so only small vias mark its box.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
VIA_SIZE_UM = 0.3
TILE_TOLERANCE_UM = 1.0

DRAW_FIELDS = ("label", "out", "gds_sha256", "status", "total", "columns", "rows", "markers", "stock", "violations",
               "rules", "windows")


class Unreadable(Exception):
    pass


def say(message):
    print(f"drc_windows: {message}", flush=True)


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Read the name of a configuration and the GDS that it gives to the decks
def config_gds(config):
    try:
        with open(config, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"cannot read {config}: {error}")
    gds = settings.get("files", {}).get("gds")
    if not gds:
        raise Unreadable(f"{config} names no files.gds")
    if not os.path.isfile(gds):
        raise Unreadable(f"the GDS {gds} of {config} is missing")
    return settings.get("name", os.path.splitext(os.path.basename(config))[0]), gds


# Find the die and the via box of one window's clip
# KLayout is imported here, so that the union of a draw log runs without it.
def clip_tile(path):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    top = layout.top_cell()
    die = top.dbbox()
    vias = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in VIA_LAYERS:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() < VIA_SIZE_UM and box.height() < VIA_SIZE_UM:
                vias += box
    if vias.empty():
        raise Unreadable(f"{path} holds no via, so its window cannot be placed")
    return die, vias


# Split each side of the die into equal windows of at most 10 um, as the clips show sign-off doing
def grid_of(die):
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    return columns, rows


# Return a window's box grown by the tolerance, as (left, bottom, right, top) in um
def tile_box(die, index):
    columns, rows = grid_of(die)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    column, row = index % columns, index // columns
    return (die.left + column * pitch_x - TILE_TOLERANCE_UM, die.bottom + row * pitch_y - TILE_TOLERANCE_UM,
            die.left + (column + 1) * pitch_x + TILE_TOLERANCE_UM, die.bottom + (row + 1) * pitch_y + TILE_TOLERANCE_UM)


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Return the one window whose grown box holds every via of the clip
def tile_index(die, vias, path):
    columns, rows = grid_of(die)
    found = [index for index in range(columns * rows)
             if inside(tile_box(die, index), vias.left, vias.bottom) and inside(tile_box(die, index), vias.right, vias.top)]
    if len(found) != 1:
        raise Unreadable(f"{path}: vias from ({vias.left:.2f}, {vias.bottom:.2f}) to ({vias.right:.2f}, {vias.top:.2f}) "
                         f"fit {len(found)} windows of the grid, not one")
    return found[0]


# Hold the markers of a window's own report to the window that its clip gave
def check_markers(path, box):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    markers = 0
    for shape in re.finditer(r"<value>[a-z-]+: (.*?)</value>", text):
        points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", shape.group(1))
        if not points:
            continue
        markers += 1
        for x, y in points:
            if not inside(box, float(x), float(y)):
                raise Unreadable(f"{path} has a marker at ({x}, {y}), outside the window that its clip gave")
    if markers < text.count("<item>"):
        raise Unreadable(f"{path} holds {text.count('<item>')} markers, {markers} of them with a readable place")
    return markers


# Read one sign-off run's DRC draw into a record
def read_draw(out, label):
    report_path = os.path.join(out, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {report_path}: {error}")
    drc = report.get("checks", {}).get("drc")
    if not drc:
        raise Unreadable(f"{report_path} has no drc check")
    notes = " ".join(drc.get("notes", []))
    match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", notes)
    if not match:
        raise Unreadable(f"{report_path} does not say on how many windows the deck ran")
    drawn, total = int(match.group(1)), int(match.group(2))
    figures = drc.get("figures", {})
    try:
        stock = int(figures["drc_stock_markers"]["value"])
        violations = int(figures["drc_violations"]["value"])
    except (KeyError, TypeError, ValueError):
        raise Unreadable(f"{report_path} lacks the drc_stock_markers or drc_violations figure")
    gds_sha = ""
    for path, digest in report.get("inputs", {}).items():
        if path.endswith(".gds"):
            gds_sha = digest
    if not gds_sha:
        raise Unreadable(f"{report_path} records no GDS among its inputs")
    markers_path = os.path.join(out, "drc", "violations.txt")
    try:
        with open(markers_path) as handle:
            markers = sum(1 for line in handle if line.strip())
    except OSError as error:
        raise Unreadable(f"cannot read {markers_path}: {error.strerror}")
    rules = sorted(item["name"] for item in drc.get("items", [])
                   if item.get("name", "").startswith("rule/") and item.get("status") != "pass")

    # Place each window of the draw on the grid
    clips = glob.glob(os.path.join(out, "drc", "window*.gds"))
    if len(clips) != drawn:
        raise Unreadable(f"{out}/drc holds {len(clips)} window clips for {drawn} drawn windows")
    windows = []
    grid = None
    for number in range(drawn):
        die, vias = clip_tile(os.path.join(out, "drc", f"window{number}.gds"))
        columns, rows = grid_of(die)
        if columns * rows != total:
            raise Unreadable(f"the die of {out} makes {columns} x {rows} windows, the report counts {total}")
        grid = (columns, rows)
        window = tile_index(die, vias, os.path.join(out, "drc", f"window{number}.gds"))
        check_markers(os.path.join(out, "drc", f"window{number}.lyrdb"), tile_box(die, window))
        windows.append(window)
    if len(set(windows)) != drawn:
        raise Unreadable(f"the {drawn} clips of {out} lie on only {len(set(windows))} windows")
    return {
        "label": label, "out": out, "gds_sha256": gds_sha, "status": drc.get("status", "unknown"),
        "total": str(total), "columns": str(grid[0]), "rows": str(grid[1]), "markers": str(markers),
        "stock": str(stock), "violations": str(violations), "rules": ",".join(rules) or "-",
        "windows": ",".join(str(window) for window in sorted(windows)),
    }


# Return the windows to check, the given share of the die's windows rounded up
def windows_wanted(total, share):
    return math.ceil(share * total - 1e-9)


def draw_line(draw):
    return "draw " + " ".join(f"{field}={draw[field]}" for field in DRAW_FIELDS)


# Read a draw log, failing on any line that is not a whole draw
def read_log(path):
    draws = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        values = dict(field.split("=", 1) for field in fields[1:] if "=" in field)
        if (fields[0] != "draw" or len(fields) != len(DRAW_FIELDS) + 1 or set(values) != set(DRAW_FIELDS)
                or not all(values[name].isdigit() for name in ("total", "columns", "rows", "markers", "stock",
                                                               "violations"))
                or not re.fullmatch(r"\d+(,\d+)*", values["windows"])):
            raise Unreadable(f"{path}:{number}: cannot read the line '{line[:80]}'")
        draws.append(values)
    if not draws:
        raise Unreadable(f"{path} holds no draw")
    return draws


# Write the union of the draws and return whether every window, or the share wanted, passed
def write_union(draws, table_path, share=1.0):
    first = draws[0]
    total, columns, rows = int(first["total"]), int(first["columns"]), int(first["rows"])
    for draw in draws:
        if (draw["total"], draw["columns"], draw["rows"]) != (first["total"], first["columns"], first["rows"]):
            raise Unreadable(f"draw {draw['label']} has another grid than draw {first['label']}")
        if draw["gds_sha256"] != first["gds_sha256"]:
            raise Unreadable(f"draw {draw['label']} checked another GDS than draw {first['label']}")
    counts = [0] * total
    lines = []
    checked = set()
    for draw in draws:
        windows = [int(window) for window in draw["windows"].split(",")]
        if max(windows) >= total:
            raise Unreadable(f"draw {draw['label']} names a window beyond {total}")
        new = len(set(windows) - checked)
        checked |= set(windows)
        for window in windows:
            counts[window] += 1
        lines.append(f"{draw['label']:<14} {len(windows):>7} {new:>5} {len(checked):>8} {draw['markers']:>8} "
                     f"{draw['violations']:>7}   {draw['status']:<7} {draw['out']}")
    left = [window for window in range(total) if counts[window] == 0]
    wanted = windows_wanted(total, share)
    failed = [draw for draw in draws if draw["status"] != "pass" or int(draw["violations"]) > 0]

    text = [
        f"DRC windows of {WINDOW_UM:.0f} um checked by sign-off's deck over seeds, GDS sha256 {first['gds_sha256']}",
        "",
        f"The die holds {columns} x {rows} = {total} windows, numbered from the south-west corner row by row "
        f"(window = {columns} x row + column).",
        "Sign-off's report does not name its windows, so each drawn window is placed on the grid from the vias of "
        "its GDS clip.",
        "",
        f"{'Draw':<14} {'Windows':>7} {'New':>5} {'Checked':>8} {'Markers':>8} {'Judged':>7}   {'Result':<7} Folder",
        *lines,
        "",
        f"Checked {len(checked)} of {total} windows in {len(draws)} draws, {len(left)} left.",
        *([f"The draws must check at least {wanted} windows, {100 * share:.1f}% of {total}."] if share < 1 else []),
        "Judged rules: " + (", ".join(sorted({rule for draw in draws for rule in draw['rules'].split(',')} - {'-'}))
                            or "none"),
        "",
        "Draws per window, north row first ('.' for a window never drawn):",
    ]
    for row in reversed(range(rows)):
        cells = " ".join(f"{counts[row * columns + column]:>2}" if counts[row * columns + column] else " ."
                         for column in range(columns))
        text.append(f"row {row:>2}  {cells}")
    text.append("")
    text.append("Windows left: " + (" ".join(str(window) for window in left) or "none"))
    os.makedirs(os.path.dirname(table_path) or ".", exist_ok=True)
    with open(table_path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    say(f"union written to {table_path}")
    say(f"checked {len(checked)} of {total} windows in {len(draws)} draws, {len(left)} left")
    for draw in failed:
        say(f"draw {draw['label']} is {draw['status']} with {draw['violations']} judged violations: {draw['rules']}")
    if failed:
        say(f"FAIL, {len(failed)} draws found judged violations or did not pass")
        return False
    if share < 1:
        say(f"windows never drawn: {' '.join(str(window) for window in left) or 'none'}")
        if len(checked) < wanted:
            say(f"FAIL, {len(checked)} windows checked, fewer than {wanted} ({100 * share:.1f}% of {total}); give more draws")
            return False
        say(f"PASS, {len(checked)} of the {total} windows were checked, at least {wanted} ({100 * share:.1f}%), "
            "and no draw found a judged violation")
        return True
    if left:
        say(f"FAIL, {len(left)} windows were never drawn; give more draws")
        return False
    say(f"PASS, every one of the {total} windows was checked and no draw found a judged violation")
    return True


# Run the seeds, a few at a time, until every window is drawn or the draws are spent
def run_seeds(arguments):
    name, gds = config_gds(arguments.config)
    gds_sha = file_sha256(gds)
    say(f"{arguments.config}: GDS {gds}, sha256 {gds_sha}")
    os.makedirs(os.path.dirname(arguments.log) or ".", exist_ok=True)
    draws = []

    def record(out, label, prune=False):
        saved = f"{out}.draw"
        if prune and os.path.isfile(saved) and not glob.glob(os.path.join(out, "drc", "window*.gds")):
            draw = read_log(saved)[0]
            draw["label"] = label
        else:
            draw = read_draw(out, label)
        if draw["gds_sha256"] != gds_sha:
            raise Unreadable(f"{out} checked another GDS than {gds}")
        draws.append(draw)
        with open(arguments.log, "a") as handle:
            handle.write(draw_line(draw) + "\n")
        windows = set().union(*(set(entry["windows"].split(",")) for entry in draws))
        say(f"{label}: {draw['status']}, {draw['violations']} judged violations, {draw['markers']} markers, "
            f"{len(windows)} of {draw['total']} windows checked so far")
        wanted = windows_wanted(int(draw["total"]), arguments.share)
        if prune:
            with open(saved, "w") as handle:
                handle.write(draw_line(draw) + "\n")
            for clip in glob.glob(os.path.join(out, "drc", "window*.gds")):
                os.remove(clip)
        return max(0, wanted - len(windows))

    with open(arguments.log, "w") as handle:
        handle.write(f"# DRC draws of {arguments.config}, GDS {gds}\n")
    left = None
    for out in arguments.also:
        left = record(out, "sign-off")

    # Keep at most JOBS sign-off runs going, each on its own cores and folder
    seeds = list(range(arguments.first_seed, arguments.first_seed + arguments.draws))
    running = {}
    try:
        left = schedule(arguments, seeds, running, record, (name, gds_sha), left)
    finally:
        for process, out, log, start in running.values():
            say(f"stopping the run of {out}, process group {process.pid}")
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            log.close()
    if seeds and left == 0:
        say(f"{'every window is' if arguments.share >= 1 else 'the windows wanted are'} drawn; "
            f"{len(seeds)} seeds were not needed")
    return write_union(read_log(arguments.log), arguments.table, arguments.share)


# Return the configuration's name and the GDS digest of a finished run, or nothing
def recorded_run(out):
    try:
        with open(os.path.join(out, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        return None
    return report.get("name"), next((digest for path, digest in report.get("inputs", {}).items()
                                     if path.endswith(".gds")), "")


def schedule(arguments, seeds, running, record, run_key, left):
    while seeds or running:
        while seeds and len(running) < arguments.jobs and left != 0:
            seed = seeds.pop(0)
            out = f"{arguments.out_prefix}{seed}"
            if arguments.reuse and recorded_run(out) == run_key:
                say(f"seed {seed}: reusing {out}, a run of the same configuration on the same GDS")
                left = record(out, f"seed-{seed}", arguments.prune_clips)
                continue
            command = ["signoff", "run", arguments.config, "--only", "drc", "--seed", str(seed),
                       "-j", str(arguments.cores), "--out", out]
            log_path = f"{out}.log"
            say(f"seed {seed}: {' '.join(command)} > {log_path}")
            log = open(log_path, "w")
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            running[seed] = (process, out, log, time.time())
        if not running:
            break
        time.sleep(5)
        for seed, (process, out, log, start) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            del running[seed]
            say(f"seed {seed}: sign-off ended with exit {process.returncode} after {time.time() - start:.0f} s")
            if process.returncode not in (0, 1):
                raise Unreadable(f"sign-off could not run the draw of seed {seed}; see {out}.log")
            left = record(out, f"seed-{seed}", arguments.prune_clips)
            if left == 0:
                say("the windows wanted are drawn, so the runs still going are not needed")
                return left
    return left


def share_of(text):
    value = float(text)
    if not 0 < value <= 1:
        raise argparse.ArgumentTypeError(f"a share must lie above 0 and at most 1, not {text}")
    return value


def main():
    parser = argparse.ArgumentParser(description="DRC windows over several sign-off draws")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="run sign-off's drc with further seeds and write the union")
    run.add_argument("--config", required=True)
    run.add_argument("--draws", type=int, default=40, help="most seeds to run")
    run.add_argument("--first-seed", type=int, default=1)
    run.add_argument("--jobs", type=int, default=3, help="sign-off runs at a time")
    run.add_argument("--cores", type=int, default=1, help="cores of each sign-off run")
    run.add_argument("--out-prefix", default="build/signoff/drc-seed-")
    run.add_argument("--also", action="append", default=[], help="a finished sign-off run whose draw counts too")
    run.add_argument("--reuse", action="store_true", help="record a seed's existing run instead of running it")
    run.add_argument("--prune-clips", action="store_true", help="delete each draw's window clips once recorded")
    run.add_argument("--share", type=share_of, default=1.0, help="least share of the windows to check, every one by default")
    run.add_argument("--log", required=True)
    run.add_argument("--table", required=True)
    union = commands.add_parser("union", help="write the union of a draw log")
    union.add_argument("--share", type=share_of, default=1.0, help="least share of the windows to check")
    union.add_argument("log")
    union.add_argument("table")
    record = commands.add_parser("record", help="print the draw line of a finished sign-off run")
    record.add_argument("out")
    record.add_argument("label")
    arguments = parser.parse_args()

    try:
        if arguments.command == "run":
            passed = run_seeds(arguments)
        elif arguments.command == "union":
            passed = write_union(read_log(arguments.log), arguments.table, arguments.share)
        else:
            print(draw_line(read_draw(arguments.out, arguments.label)))
            passed = True
    except Unreadable as error:
        say(f"FAIL {error}")
        sys.exit(2)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
