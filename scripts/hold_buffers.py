# Hold buffers of a netlist by class
#
# A hold buffer is an instance named hold<N>, the resizer's name for the buffers of hold repair, and must be a
# BUF* or HB* cell. Hold buffers that drive each other form a chain. Each buffer is traced back through the
# chain to its first other driver and forward through the chain to its loads. A port buffer (any other buffer
# whose input is an input port or whose output is an output port) is looked through, so its port stands in
# for it. Pin directions and sequential cells come from the Liberty files. Classes, first match wins:
#   scan shift      a load is the SI pin of an SDF* flop or the scan_out port, or the driver is scan_in
#   macro pins      a load is an input pin of a macro, or the driver is a macro output
#   port registers  the driver is another input port, or a load is another output port
#   other           every other buffer

import argparse
import bisect
import collections
import gzip
import re
import sys

CLASSES = ["scan shift", "macro pins", "port registers", "other"]
DEFINITIONS = {
    "scan shift": "a load is SI of an SDF* flop or a scan output port, or the driver is a scan input port",
    "macro pins": "a load is a macro input pin, or the driver is a macro output pin",
    "port registers": "the driver is an input port, or a load is an output port",
    "other": "none of the above",
}
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
SCAN_FLOP_CELL = re.compile(r"^SDF")


class NetlistError(Exception):
    pass


def say(message):
    print(f"hold_buffers: {message}", flush=True)


def fail(message):
    print(f"hold_buffers: FAIL {message}", flush=True)
    sys.exit(1)


# Read pin directions and sequential cells from Liberty
def read_liberty(paths):
    directions = collections.defaultdict(dict)
    sequential = set()
    group = re.compile(r'^\s*(cell|pin|bus|pg_pin|ff|latch|ff_bank|latch_bank)\s*\(\s*"?([^")]*)"?\s*\)')
    direction = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pins = []
        with opener(path, "rt") as stream:
            for line in stream:
                found = group.match(line)
                if found:
                    kind, name = found.groups()
                    if kind == "cell":
                        cell = name.strip()
                        pins = []
                    elif kind in ("pin", "bus"):
                        pins = [re.sub(r"\[.*$", "", pin.strip()) for pin in name.split(",")]
                    elif kind == "pg_pin":
                        pins = []
                    elif cell is not None:
                        sequential.add(cell)
                    continue
                found = direction.match(line)
                if found and cell is not None:
                    for pin in pins:
                        directions[cell].setdefault(pin, found.group(1))
        say(f"read {path}")
    if not directions:
        raise NetlistError("no cell found in the Liberty files")
    return directions, sequential


# Split a structural netlist into tokens with their lines
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[().,;:\[\]{}=])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    starts = [0] + [index + 1 for index, char in enumerate(text) if char == "\n"]
    tokens = []
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        line = bisect.bisect_right(starts, position)
        if not found:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = found.lastgroup
        if kind not in ("space", "comment"):
            value = found.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, line))
        position = found.end()
    tokens.append(("end", "", bisect.bisect_right(starts, position)))
    return tokens


class Netlist:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}

    def peek(self):
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.tokens[self.index]
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            raise NetlistError(f"line {token[2]}: expected {wanted!r}, found {token[1]!r}")
        self.index += 1
        return token

    def parse(self):
        self.take("module")
        self.module = self.take(kind="name")[1]
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.take(kind="name")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.peek()
            if value == "endmodule":
                self.take("endmodule")
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind == "name":
                self.instance()
            else:
                raise NetlistError(f"line {line}: unexpected {value!r}")
        if self.peek()[0] != "end":
            raise NetlistError(f"line {self.peek()[2]}: text after endmodule (only one flat module is read)")

    def declaration(self):
        kind = self.take()[1]
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take(kind="number")[1])
            self.take(":")
            lsb = int(self.take(kind="number")[1])
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take(kind="name")[1]
            if width is not None:
                self.widths[name] = width
            if kind == "input":
                self.inputs.update(self.bits_of(name))
            elif kind == "output":
                self.outputs.update(self.bits_of(name))
            elif kind == "inout":
                raise NetlistError(f"line {self.tokens[self.index - 1][2]}: inout port {name} is not supported")
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def bits_of(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    # Bits of an expression, None for a constant bit
    def expression(self):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return [None]
        if kind == "name":
            self.take()
            if self.peek()[1] != "[":
                return self.bits_of(value)
            self.take("[")
            msb = int(self.take(kind="number")[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take(kind="number")[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        raise NetlistError(f"line {line}: expected a net, found {value!r}")

    def assignment(self):
        line = self.take("assign")[2]
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right) or None in left:
            raise NetlistError(f"line {line}: assignment of unequal widths or to a constant")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self):
        cell, line = self.take(kind="name")[1:]
        name = self.take(kind="name")[1]
        if name in self.instances:
            raise NetlistError(f"line {line}: instance {name} appears twice")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                raise NetlistError(f"line {self.peek()[2]}: expected ',' or ')', found {self.peek()[1]!r}")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins, line)


# Connect pins to nets with the Liberty directions
def build_graph(netlist, directions):
    def resolve(bit):
        seen = set()
        while bit in netlist.aliases and bit not in seen:
            seen.add(bit)
            bit = netlist.aliases[bit]
        return bit

    drivers = {}
    loads = collections.defaultdict(list)
    inputs = {resolve(bit) for bit in netlist.inputs}
    outputs = {}
    for bit in netlist.outputs:
        outputs.setdefault(resolve(bit), []).append(bit)
    for bit in inputs:
        drivers[bit] = ("port", bit)
    for name, (cell, pins, line) in netlist.instances.items():
        if cell not in directions:
            raise NetlistError(f"line {line}: cell {cell} of {name} is in no Liberty file")
        for pin, bits in pins.items():
            if pin not in directions[cell]:
                raise NetlistError(f"line {line}: cell {cell} has no pin {pin}")
            direction = directions[cell][pin]
            for bit in bits:
                if bit is None:
                    continue
                bit = resolve(bit)
                if direction == "output":
                    if bit in drivers:
                        raise NetlistError(f"line {line}: net {bit} has a second driver {name}/{pin}")
                    drivers[bit] = (name, pin)
                elif direction == "input":
                    loads[bit].append((name, pin))
                else:
                    raise NetlistError(f"line {line}: pin {cell}/{pin} has direction {direction}")
    return drivers, loads, inputs, outputs


class Classifier:
    def __init__(self, netlist, directions, sequential, macro_cells, scan_in, scan_out):
        self.netlist = netlist
        self.instances = netlist.instances
        self.directions = directions
        self.sequential = sequential
        self.macro_cells = macro_cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.drivers, self.loads, self.inputs, self.outputs = build_graph(netlist, directions)
        self.holds = sorted((name for name in self.instances if HOLD_NAME.match(name)),
                            key=lambda name: int(name[4:]))
        self.hold_set = set(self.holds)
        for name in self.holds:
            cell = self.instances[name][0]
            if not BUFFER_CELL.match(cell):
                raise NetlistError(f"hold instance {name} is a {cell}, not a buffer")
            if sorted(self.directions[cell].items()) != [("A", "input"), ("Y", "output")]:
                raise NetlistError(f"hold buffer {name} ({cell}) lacks the pins A and Y")

    def net(self, name, pin):
        bits = self.instances[name][1].get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"pin {name}/{pin} has {len(bits)} nets")
        return bits[0]

    def is_plain_buffer(self, name):
        cell = self.instances[name][0]
        return name not in self.hold_set and BUFFER_CELL.match(cell) and \
            sorted(self.directions[cell].items()) == [("A", "input"), ("Y", "output")]

    # Walk back through hold buffers and an input port buffer to the first other driver
    def driver(self, name):
        net = self.net(name, "A")
        depth = 0
        while True:
            if net is None:
                return ("constant", None), depth
            source = self.drivers.get(net)
            if source is None:
                raise NetlistError(f"net {net} before {name} has no driver")
            if source[0] in self.hold_set:
                depth += 1
                if depth > len(self.holds):
                    raise NetlistError(f"hold buffers form a loop at {name}")
                net = self.net(source[0], "A")
                continue
            if source[0] != "port" and self.is_plain_buffer(source[0]):
                before = self.net(source[0], "A")
                if before in self.inputs:
                    return ("port", before), depth
            return source, depth

    # Walk forward through hold buffers and output port buffers to every load
    def sinks(self, name):
        found = []
        pending = [self.net(name, "Y")]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                found.append(("port", port))
            for load in self.loads.get(net, []):
                if load[0] in self.hold_set:
                    pending.append(self.net(load[0], "Y"))
                elif self.is_plain_buffer(load[0]) and self.net(load[0], "Y") in self.outputs:
                    found.extend(("port", port) for port in self.outputs[self.net(load[0], "Y")])
                else:
                    found.append(load)
        return found

    def port_base(self, bit):
        return re.sub(r"\[\d+\]$", "", bit)

    def driver_kind(self, source):
        kind, pin = source
        if kind == "constant":
            return "constant"
        if kind == "port":
            return "scan input port" if self.port_base(pin) in self.scan_in else "input port"
        cell = self.instances[kind][0]
        if self.macro_cells.match(cell):
            return "macro output"
        if cell in self.sequential:
            return "flop output"
        return "logic output"

    def load_kind(self, sink):
        kind, pin = sink
        if kind == "port":
            return "scan output port" if self.port_base(pin) in self.scan_out else "output port"
        cell = self.instances[kind][0]
        if self.macro_cells.match(cell):
            return "macro input"
        if SCAN_FLOP_CELL.match(cell) and pin == "SI":
            return "scan input SI"
        if cell in self.sequential:
            return f"flop {pin}"
        return "logic input"

    def fits(self, driver_kind, load_kinds):
        tests = {
            "scan shift": "scan input SI" in load_kinds or "scan output port" in load_kinds
                          or driver_kind == "scan input port",
            "macro pins": "macro input" in load_kinds or driver_kind == "macro output",
            "port registers": driver_kind == "input port" or "output port" in load_kinds,
        }
        return [label for label in CLASSES[:-1] if tests[label]]

    def run(self):
        rows = []
        for count, name in enumerate(self.holds, 1):
            source, depth = self.driver(name)
            sinks = self.sinks(name)
            if not sinks:
                raise NetlistError(f"hold buffer {name} drives no load")
            driver_kind = self.driver_kind(source)
            load_kinds = sorted({self.load_kind(sink) for sink in sinks})
            fits = self.fits(driver_kind, load_kinds)
            rows.append({
                "name": name,
                "cell": self.instances[name][0],
                "class": fits[0] if fits else "other",
                "fits": fits,
                "depth": depth,
                "driver": "/".join(part for part in source if part) if source[0] != "port" else source[1],
                "driver_kind": driver_kind,
                "driver_clock": self.clock_of(source[0]),
                "loads": sinks,
                "load_kinds": load_kinds,
                "load_clocks": sorted({clock for clock in (self.clock_of(sink[0]) for sink in sinks) if clock}),
            })
            if count % 500 == 0:
                say(f"traced {count} of {len(self.holds)} hold buffers")
        return rows

    # Count the scan links, those between clock nets and those with a hold buffer
    def scan_links(self):
        links = across = held = held_across = 0
        for name, (cell, pins, _) in self.instances.items():
            if not SCAN_FLOP_CELL.match(cell) or not pins.get("SI"):
                continue
            net = pins["SI"][0]
            buffered = False
            source = self.drivers.get(net)
            while source and source[0] != "port" and (source[0] in self.hold_set or self.is_plain_buffer(source[0])):
                buffered = buffered or source[0] in self.hold_set
                net = self.net(source[0], "A")
                source = self.drivers.get(net)
            if not source or source[0] == "port" or source[0] not in self.instances \
                    or self.instances[source[0]][0] not in self.sequential:
                continue
            links += 1
            crossing = self.clock_of(source[0]) != self.clock_of(name)
            across += crossing
            held += buffered
            held_across += buffered and crossing
        return links, across, held, held_across

    # Clock net of a flop or macro, for the scan links between clock leaves
    def clock_of(self, name):
        if name in (None, "port", "constant") or name not in self.instances:
            return None
        cell, pins, _ = self.instances[name]
        if cell not in self.sequential and not self.macro_cells.match(cell):
            return None
        for pin in ("CLK", "clk", "rclk", "wclk"):
            if pins.get(pin):
                return pins[pin][0]
        return None


def write_table(path, label, rows, links):
    counts = collections.Counter(row["class"] for row in rows)
    roots = collections.Counter(row["class"] for row in rows if row["depth"] == 0)
    width = max(len(text) for text in DEFINITIONS.values())
    lines = [f"Hold buffers of {label}", ""]
    border = f"{'=' * 14}  {'=' * 7}  {'=' * 6}  {'=' * width}"
    lines += [border, f"{'Class':14}  {'Buffers':>7}  {'Chains':>6}  Definition (first class that fits)", border]
    for name in CLASSES:
        lines.append(f"{name:14}  {counts[name]:7d}  {roots[name]:6d}  {DEFINITIONS[name]}")
    lines += [border, f"{'total':14}  {len(rows):7d}  {sum(roots.values()):6d}", border, ""]

    # Break each class down by driver and loads
    lines += ["Driver and loads within each class", ""]
    for name in CLASSES:
        mix = collections.Counter((row["driver_kind"], ", ".join(row["load_kinds"]))
                                  for row in rows if row["class"] == name)
        for (driver_kind, load_kinds), count in mix.most_common():
            lines.append(f"  {name:14}  {count:5d}  {driver_kind} -> {load_kinds}")
    lines.append("")

    # Count the buffers that fit more than one class
    overlap = collections.Counter(" + ".join(row["fits"]) for row in rows if len(row["fits"]) > 1)
    lines += ["Buffers that fit more than one class (counted in the first)", ""]
    lines += [f"  {count:5d}  {fits}" for fits, count in overlap.most_common()] or ["  none"]
    lines.append("")

    # Compare the clock nets at both ends of register-to-register chains
    lines += ["Clock nets at both ends of chains between registers", ""]
    for name in CLASSES:
        linked = [row for row in rows if row["class"] == name and row["driver_clock"] and row["load_clocks"]]
        same = sum(1 for row in linked if row["load_clocks"] == [row["driver_clock"]])
        lines.append(f"  {name:14}  {len(linked):5d} with clocked ends, {same} on the same clock net, "
                     f"{len(linked) - same} across clock nets")
    lines.append("")
    total, across, held, held_across = links
    lines += ["Scan links from flop to flop", "",
              f"  {total} links, {across} between flops on different clock nets",
              f"  {held} links with hold buffers, {held_across} of them between different clock nets", ""]

    # Depth of the buffers in their chains
    depths = collections.Counter(row["depth"] for row in rows)
    lines += ["Buffers by place in their chain (0 is next to the driver)", ""]
    lines += [f"  {depth:3d}  {depths[depth]:5d}" for depth in sorted(depths)]
    cells = collections.Counter(row["cell"] for row in rows)
    lines += ["", "Cells", ""] + [f"  {count:5d}  {cell}" for cell, count in cells.most_common()]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_buffers(path, rows):
    with open(path, "w") as stream:
        stream.write("buffer\tcell\tclass\tdepth\tdriver\tdriver_kind\tload_kinds\tloads\n")
        for row in rows:
            loads = " ".join("/".join(sink) if sink[0] != "port" else sink[1] for sink in row["loads"])
            stream.write(f"{row['name']}\t{row['cell']}\t{row['class']}\t{row['depth']}\t{row['driver']}\t"
                         f"{row['driver_kind']}\t{', '.join(row['load_kinds'])}\t{loads}\n")


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a netlist by class.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True, help="table of the counts")
    parser.add_argument("--buffers", help="one line per hold buffer")
    parser.add_argument("--label", help="name of the layout in the table")
    parser.add_argument("--macro-cells", default=r"^fakeregfile_")
    parser.add_argument("--scan-in", action="append", default=None)
    parser.add_argument("--scan-out", action="append", default=None)
    arguments = parser.parse_args()
    scan_in = set(arguments.scan_in or ["scan_in"])
    scan_out = set(arguments.scan_out or ["scan_out"])

    try:
        directions, sequential = read_liberty(arguments.liberty)
        say(f"{len(directions)} cells, {len(sequential)} of them sequential")
        with open(arguments.netlist) as stream:
            text = stream.read()
        say(f"reading {arguments.netlist}")
        netlist = Netlist(tokenize(text))
        netlist.parse()
        say(f"module {netlist.module}: {len(netlist.instances)} instances, "
            f"{len(netlist.inputs)} input and {len(netlist.outputs)} output port bits")
        classifier = Classifier(netlist, directions, sequential, re.compile(arguments.macro_cells), scan_in, scan_out)
        if not classifier.holds:
            fail(f"no hold buffer (instance named hold<N>) in {arguments.netlist}")
        say(f"{len(classifier.holds)} hold buffers, tracing their chains")
        rows = classifier.run()
    except (NetlistError, OSError) as error:
        fail(str(error))

    for name in CLASSES:
        say(f"  {name:14}  {DEFINITIONS[name]}")
    counts = collections.Counter(row["class"] for row in rows)
    for name in CLASSES:
        say(f"{name}: {counts[name]}")
    say(f"total: {len(rows)}")
    try:
        links = classifier.scan_links()
    except NetlistError as error:
        fail(str(error))
    say(f"scan links: {links[0]}, {links[1]} across clock nets, {links[2]} with hold buffers")
    write_table(arguments.output, arguments.label or arguments.netlist, rows, links)
    say(f"table written to {arguments.output}")
    if arguments.buffers:
        write_buffers(arguments.buffers, rows)
        say(f"buffer list written to {arguments.buffers}")


if __name__ == "__main__":
    main()
