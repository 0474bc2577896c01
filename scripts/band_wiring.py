# Routed wiring by band, layer and kind of net

import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PITCH = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
BANK = "fakeregfile_128x64"
PAYLOAD = "fakeregfile_32x46"
HALO = 1.08
KINDS = ["clock", "payload_write", "payload_read", "bank", "hold", "logic"]


def fail(message):
    print(f"band_wiring: FAIL {message}", flush=True)
    sys.exit(1)


if len(sys.argv) not in (3, 4):
    fail("usage: band_wiring.py DEF REPORT [X0,Y0,X1,Y1]")
def_path, report_path = sys.argv[1:3]
window = [float(value) for value in sys.argv[3].split(",")] if len(sys.argv) == 4 else None
try:
    text = open(def_path).read()
except OSError as error:
    fail(f"cannot read {def_path}: {error}")

# Read units, die, components and the macros' places
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not (units and die and components and nets):
    fail(f"{def_path} lacks units, die area, components or nets")
dbu = float(units.group(1))
die_x0, die_y0, die_x1, die_y1 = (int(value) / dbu for value in die.groups())

masters = {}
bank_boxes = []
for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.M | re.S):
    name, master, rest = match.groups()
    masters[name] = master
    if master == BANK:
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            fail(f"bank macro {name} is not placed")
        bank_boxes.append(int(place.group(2)) / dbu)
if len(bank_boxes) != 8:
    fail(f"found {len(bank_boxes)} bank macros, expected 8")

# Split the core into the south, macro and north bands at the bank macros' keep-outs
macro_bottom = min(bank_boxes) - HALO
macro_top = max(bank_boxes) + 33.6 + HALO
bands = [("south", die_y0, macro_bottom), ("middle", macro_bottom, macro_top), ("north", macro_top, die_y1)]
width = die_x1 - die_x0


def band_of(y):
    for name, low, high in bands:
        if low <= y < high:
            return name
    return bands[-1][0] if y >= bands[-1][2] else bands[0][0]


# Join the nets on either side of each buffer or inverter, so that a repeated wire counts as one
parent = {}


def root(net):
    while parent.setdefault(net, net) != net:
        parent[net] = parent[parent[net]]
        net = parent[net]
    return net


net_bodies = []
by_instance = {}
for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets.group(1), re.M | re.S):
    name, body = match.groups()
    pins = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
    net_bodies.append((name, body, pins))
    root(name)
    for instance, pin in pins:
        if re.match(r"(BUFx|INVx|HB)", masters.get(instance, "")):
            if instance in by_instance:
                parent[root(name)] = root(by_instance[instance])
            else:
                by_instance[instance] = name

# Classify each group of nets by the pins it reaches
reaches = {}
for name, body, pins in net_bodies:
    group = reaches.setdefault(root(name), set())
    if "+ USE CLOCK" in body or name.startswith("clknet"):
        group.add("clock")
    for instance, pin in pins:
        master = masters.get(instance, "PIN")
        if instance.startswith("hold"):
            group.add("hold")
        if master == PAYLOAD:
            group.add("payload_write" if pin.startswith(("wdata", "wmask", "waddr", "wen")) else "payload_read")
        elif master == BANK:
            group.add("bank")


def kind_of(name):
    group = reaches[root(name)]
    for kind in KINDS[:-1]:
        if kind in group:
            return kind
    return "logic"


# Sum each net's segments by band and layer
length = {(kind, band, layer): 0.0 for kind in KINDS for band, _, _ in bands for layer in LAYERS}
net_count = {kind: 0 for kind in KINDS}
window_length = {}
window_nets = {}
point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
for name, body, pins in net_bodies:
    kind = kind_of(name)
    net_count[kind] += 1
    for statement in re.finditer(r"(?:ROUTED|NEW) (M\d)((?: " + point + r")+)", body):
        layer = statement.group(1)
        if layer not in LAYERS:
            continue
        coordinates = re.findall(point, statement.group(2))
        previous = None
        for x, y in coordinates:
            x = previous[0] if x == "*" else int(x) / dbu
            y = previous[1] if y == "*" else int(y) / dbu
            if previous is not None and window is not None:
                x_low, x_high = sorted((previous[0], x))
                y_low, y_high = sorted((previous[1], y))
                inside = (min(x_high, window[2]) - max(x_low, window[0]), min(y_high, window[3]) - max(y_low, window[1]))
                if inside[0] >= 0 and inside[1] >= 0:
                    key = (kind, layer)
                    window_length[key] = window_length.get(key, 0.0) + max(inside)
                    window_nets.setdefault(kind, set()).add(name)
            if previous is not None:
                low, high = sorted((previous[1], y))
                if low == high:
                    length[(kind, band_of(y), layer)] += abs(x - previous[0])
                else:
                    for band, band_low, band_high in bands:
                        share = min(high, band_high) - max(low, band_low)
                        if share > 0:
                            length[(kind, band, layer)] += share
            previous = (x, y)

# Report lengths and the share of each band's tracks that the wiring takes
lines = [f"band_wiring: {def_path}",
         f"band_wiring: die {width:.2f} x {die_y1 - die_y0:.2f} um, bands " +
         ", ".join(f"{band} {low:.2f} to {high:.2f}" for band, low, high in bands)]
lines.append("band_wiring: nets by kind: " + ", ".join(f"{kind} {net_count[kind]}" for kind in KINDS))
header = f"{'band':8s} {'layer':5s} " + " ".join(f"{kind:>13s}" for kind in KINDS) + f" {'total':>9s} {'tracks':>7s}"
lines.append(header)
for band, low, high in bands:
    for layer in LAYERS:
        row = [length[(kind, band, layer)] for kind in KINDS]
        capacity = width * (high - low) / PITCH[layer]
        lines.append(f"{band:8s} {layer:5s} " + " ".join(f"{value:13.0f}" for value in row) +
                     f" {sum(row):9.0f} {100.0 * sum(row) / capacity:6.1f}%")
for layer in LAYERS:
    total = sum(length[(kind, band, layer)] for kind in KINDS for band, _, _ in bands)
    lines.append(f"{'die':8s} {layer:5s} " + " ".join(
        f"{sum(length[(kind, band, layer)] for band, _, _ in bands):13.0f}" for kind in KINDS) +
        f" {total:9.0f} {100.0 * total * PITCH[layer] / (width * (die_y1 - die_y0)):6.1f}%")
lines.append(f"band_wiring: total {sum(length.values()):.0f} um")
if window is not None:
    lines.append("band_wiring: window " + ", ".join(f"{value:.1f}" for value in window) + " um")
    for kind in KINDS:
        if kind in window_nets:
            lines.append(f"band_wiring: window {kind}: {len(window_nets[kind])} nets, " + ", ".join(
                f"{layer} {window_length.get((kind, layer), 0.0):.1f} um" for layer in LAYERS if (kind, layer) in window_length))
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
