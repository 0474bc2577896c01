#!/usr/bin/env python3
# Dispatch throttle ECO plan
"""Chooses the spare cells, pins, clock leaves and scan positions of the dispatch throttle edit.

Reads the routed release 2.0 netlist, its DEF and its scan-chain record, and writes one line for each
connection that the edit makes. The layout edit applies the plan as written and proves nothing itself; the
proof of the edited netlist against the patched RTL is the check.
"""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"eco_throttle_plan: FAIL, {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read the netlist
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    nets = collections.defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\?\S+?)\s*\)", connections)}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            nets[net].append((plain(name), pin))
    return cells, nets


# Read cell places from the DEF, in database units
def read_places(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, units


# Read the metal layers of each routed net
def read_net_layers(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    layers = {}
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", section, re.S):
        layers[match.group(1).replace("\\", "")] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(2)))
    return layers


OUTPUT_PINS = {"Y", "QN", "Q", "H", "L"}


class Design:
    def __init__(self, netlist, def_path):
        self.cells, self.nets = read_netlist(netlist)
        self.places, self.units = read_places(def_path)

    def master(self, cell):
        return self.cells[cell][0]

    def net(self, cell, pin):
        net = self.cells[cell][1].get(pin)
        if net is None:
            fail(f"{cell} has no connected pin {pin}")
        return net

    def driver(self, net):
        for cell, pin in self.nets[net]:
            if pin in OUTPUT_PINS:
                return cell
        return None

    def loads(self, net):
        return [(cell, pin) for cell, pin in self.nets[net] if pin not in OUTPUT_PINS]

    def place(self, cell):
        if cell not in self.places:
            fail(f"{cell} has no place in the DEF")
        return self.places[cell]

    def distance(self, first, second):
        (x1, y1), (x2, y2) = first, second
        return abs(x1 - x2) + abs(y1 - y2)

    def find(self, pattern):
        found = [cell for cell in self.cells if re.fullmatch(pattern, cell)]
        if len(found) != 1:
            fail(f"{len(found)} cells match {pattern}, not 1")
        return found[0]

    def registers_reached(self, net, limit=20000):
        seen, registers, stack = set(), set(), [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for cell, pin in self.loads(current):
                master = self.master(cell)
                if master.startswith(("SDF", "DFF", "ICG", "fakeregfile")):
                    registers.add(cell)
                else:
                    stack.extend(net for pin, net in self.cells[cell][1].items() if pin in OUTPUT_PINS)
        if stack:
            fail(f"the cone of {net} has more than {limit} nets")
        return registers


def spare_groups(design):
    groups = collections.defaultdict(dict)
    for cell in design.cells:
        match = re.fullmatch(r"spare_(\d+)_([a-z0-9]+)_(\d+)", cell)
        if match:
            groups[int(match.group(1))].setdefault(match.group(2), []).append(cell)
    for group in groups.values():
        for cells in group.values():
            cells.sort(key=lambda cell: int(cell.rsplit("_", 1)[1]))
    return groups


def group_centre(design, group):
    points = [design.place(cell) for cells in group.values() for cell in cells]
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def nearest_group(design, groups, point, taken):
    choices = sorted((design.distance(group_centre(design, groups[index]), point), index)
                     for index in groups if index not in taken)
    return choices[0][1]


def read_chains(path):
    chains = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains.append([])
        elif fields[0] == "flop":
            chains[-1].append(fields[3].replace("\\", ""))
    return chains


# Find the nearest ungated clk leaf of a point, and the pair of consecutive chain flops on it nearest the point
def clock_and_chain(design, chains, point, taken, low_enough):
    leaves = collections.defaultdict(list)
    for net, members in design.nets.items():
        if re.fullmatch(r"clknet_leaf_\d+_clock_trunk_net_\d+", net):
            for cell, pin in members:
                if pin == "CLK" and design.master(cell).startswith("SDF"):
                    leaves[net].append(cell)
    if not leaves:
        fail("no ungated leaf of the clk tree")
    leaf = min(leaves, key=lambda net: (min(design.distance(design.place(cell), point) for cell in leaves[net]), net))
    best = None
    for index, chain in enumerate(chains):
        for position in range(len(chain) - 1):
            before, after = chain[position], chain[position + 1]
            if before in taken or after in taken:
                continue
            if design.net(before, "CLK") != leaf or design.net(after, "CLK") != leaf:
                continue
            if design.net(before, "QN") != design.net(after, "SI"):
                continue
            if design.net(before, "SE") != design.net(after, "SE"):
                continue
            if not low_enough(design.net(before, "QN")):
                continue
            cost = design.distance(design.place(before), point) + design.distance(design.place(after), point)
            if best is None or cost < best[0]:
                best = (cost, index, position, before, after)
    if best is None:
        fail(f"no two consecutive chain flops on {leaf}")
    _, chain, position, before, after = best
    return leaf, chain, position, before, after, len(leaves[leaf])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-layer", default="M5")
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.def_path)
    top = int(arguments.top_layer.lstrip("M"))
    layers = read_net_layers(arguments.def_path)

    def low_enough(net):
        return all(int(layer.lstrip("M")) <= top for layer in layers.get(net, ()))
    chains = read_chains(arguments.chains)
    groups = spare_groups(design)
    print(f"eco_throttle_plan: {len(design.cells)} cells, {len(groups)} spare groups, {len(chains)} scan chains")
    lines = []
    uses = []

    def use(group, kind, role):
        cells = groups[group].get(kind, [])
        free = [cell for cell in cells if cell not in [used for _, _, _, used in uses]]
        if not free:
            fail(f"spare group {group} has no free {kind} for {role}")
        uses.append((group, kind, role, free[0]))
        return free[0]

    def connect(cell, pin, net):
        lines.append(f"connect {cell} {pin} {net}")

    # Port side: the port's buffer and the output buffer of disp_valid
    ready_port = "disp_ready"
    ready_loads = design.loads(ready_port)
    if len(ready_loads) != 1 or not design.master(ready_loads[0][0]).startswith("BUF"):
        fail(f"disp_ready meets {ready_loads}, not one buffer")
    ready_buffer = ready_loads[0][0]
    ready_net = design.net(ready_buffer, "Y")
    valid_buffer = design.driver("disp_valid")
    if valid_buffer is None or not design.master(valid_buffer).startswith("BUF") or len(design.nets["disp_valid"]) != 1:
        fail("disp_valid is not driven by a buffer alone")
    occupied_net = design.net(valid_buffer, "A")

    # Dispatch register: its valid bit, the advance gate on the port's ready, and the reset term
    dispatch_valid = design.find(r"u_collector_control\.dispatch_valid\$\S+")
    valid_n = design.net(dispatch_valid, "QN")
    advance_gates = [cell for cell, pin in design.loads(ready_net)
                     if design.master(cell).startswith("OR2") and valid_n in design.cells[cell][1].values()]
    if len(advance_gates) != 1:
        fail(f"{len(advance_gates)} OR gates of the port's ready and the dispatch valid bit, not 1")
    advance_net = design.net(advance_gates[0], "Y")
    valid_true = [design.net(cell, "Y") for cell, pin in design.loads(valid_n) if design.master(cell).startswith("INV")]
    if len(valid_true) != 1:
        fail(f"{len(valid_true)} inverters on the dispatch valid bit, not 1")
    valid_net = valid_true[0]
    occupied_gate = design.driver(occupied_net)
    reset_flop = design.find(r"u_input\.dispatch_reset_q\$\S+")
    reset_n = design.net(reset_flop, "QN")
    if set(design.cells[occupied_gate][1].values()) != {reset_n, valid_net, occupied_net}:
        fail(f"{occupied_gate} does not take the dispatch valid bit and the dispatch reset alone")

    # Collector room: the pins of the D1 valid bit whose cone reaches the select stage and no collector register
    d1_valid = design.find(r"u_collector_control\.d1_valid\$\S+")
    d1_n = design.net(d1_valid, "QN")
    d1_true = [design.net(cell, "Y") for cell, pin in design.loads(d1_n) if design.master(cell).startswith("INV")]
    if len(d1_true) != 1:
        fail(f"{len(d1_true)} inverters on the D1 valid bit, not 1")
    room_pins = []
    for cell, pin in design.loads(d1_true[0]):
        outputs = [net for output, net in design.cells[cell][1].items() if output in OUTPUT_PINS]
        reached = set().union(*(design.registers_reached(net) for net in outputs))
        select = sum(register.startswith("u_select.") for register in reached)
        collector = sum(register.startswith("u_collector_control.") for register in reached)
        print(f"eco_throttle_plan: {cell}/{pin} reaches {len(reached)} registers, {select} in the select stage, "
              f"{collector} in collector control")
        if select and not collector:
            room_pins.append((cell, pin))
    if len(room_pins) != 2:
        fail(f"{len(room_pins)} pins of the D1 valid bit reach the select stage alone, not the 2 room terms")

    # Throttle register's next state: the in-order register's own gate gives the keep and write terms
    in_order = design.find(r"u_input\.in_order\$\S+")
    in_order_gate = design.driver(design.net(in_order, "D"))
    if not design.master(in_order_gate).startswith("AO32"):
        fail(f"the in-order register's next state comes from {design.master(in_order_gate)}, not AO32")
    gate_pins = design.cells[in_order_gate][1]
    keep_net, write_net, bit10_net = gate_pins["A1"], gate_pins["B2"], gate_pins["B1"]
    if gate_pins["A2"] != gate_pins["A3"]:
        fail("the in-order gate's state inputs differ")
    bit10 = design.find(r"u_input\.input_data\[10\]\$\S+")
    if design.driver(bit10_net) is None or design.cells[design.driver(bit10_net)][1].get("A") != design.net(bit10, "QN"):
        fail("the in-order gate's data input is not the inverted bit 10 of the input register")
    # Bit 11 is taken from its register's own output, since the inverted copy runs on M6 and M7 to the payload
    bit11 = design.find(r"u_input\.input_data\[11\]\$\S+")
    bit11_n = design.net(bit11, "QN")

    # Spare groups: beside the port buffers, beside the dispatch register, and beside the configuration terms
    port_point = tuple((a + b) // 2 for a, b in zip(design.place(ready_buffer), design.place(valid_buffer)))
    port_group = nearest_group(design, groups, port_point, set())
    hold_group = nearest_group(design, groups, design.place(dispatch_valid), {port_group})
    terms = [design.place(design.driver(net)) for net in (keep_net, write_net, bit11_n)]
    term_point = (sum(x for x, _ in terms) // 3, sum(y for _, y in terms) // 3)
    throttle_group = nearest_group(design, groups, term_point, {port_group, hold_group})

    # Both registers stand beside the dispatch register, so that the hide term reaches collector room early. The
    # throttle register drives the room gate itself and every other load through a buffer, to keep its output fast.
    throttle_flop = use(hold_group, "sdfh", "throttle register")
    hold_flop = use(hold_group, "sdfh", "hold register")

    # Throttle register's next state, !reset & (config ? bit 11 : throttle), beside the configuration terms
    throttle_far = use(hold_group, "buf", "throttle, inverted, to every load but the room gate")
    throttle_true = use(throttle_group, "inv", "throttle, true")
    throttle_mux = use(throttle_group, "aoi22", "throttle next state, inverted")
    throttle_next = use(throttle_group, "inv", "throttle next state")
    bit11_inverter = use(throttle_group, "nor2", "bit 11 of the input register, its B input left tied low")
    connect(throttle_far, "A", "eco_throttle_n")
    connect(throttle_far, "Y", "eco_throttle_n_far")
    connect(throttle_true, "A", "eco_throttle_n_far")
    connect(throttle_true, "Y", "eco_throttle")
    connect(throttle_mux, "A1", keep_net)
    connect(throttle_mux, "A2", "eco_throttle")
    connect(throttle_mux, "B1", write_net)
    connect(throttle_mux, "B2", "eco_throttle_bit")
    connect(bit11_inverter, "A", bit11_n)
    connect(bit11_inverter, "Y", "eco_throttle_bit")
    connect(throttle_mux, "Y", "eco_throttle_next_n")
    connect(throttle_next, "A", "eco_throttle_next_n")
    connect(throttle_next, "Y", "eco_throttle_next")

    # Hold register's next state: set for the cycle after each handshake while throttle is 1
    taken_n = use(hold_group, "nand2", "dispatch taken, inverted")
    taken = use(hold_group, "nor2", "dispatch taken while throttled")
    hold_next_n = use(hold_group, "nand2", "hold next state, inverted")
    hold_next = use(hold_group, "aoi21", "hold next state, its A1 and A2 inputs left tied low")
    connect(taken_n, "A", valid_net)
    connect(taken_n, "B", advance_net)
    connect(taken_n, "Y", "eco_throttle_taken_n")
    connect(taken, "A", "eco_throttle_taken_n")
    connect(taken, "B", "eco_throttle_n_far")
    connect(taken, "Y", "eco_throttle_taken")
    connect(hold_next_n, "A", "eco_throttle_taken")
    connect(hold_next_n, "B", reset_n)
    connect(hold_next_n, "Y", "eco_throttle_hold_next_n")
    connect(hold_next, "B", "eco_throttle_hold_next_n")
    connect(hold_next, "Y", "eco_throttle_hold_next")

    # Hide term for the port gates, and the collector in D1 counted as leaving only when not hidden
    hide = use(hold_group, "nor2", "hide")
    hide_n = use(hold_group, "inv", "hide, inverted, to the port gates")
    leaving_n = use(hold_group, "oai21", "D1 leaving, inverted")
    leaving = use(hold_group, "inv", "D1 leaving")
    connect(hide, "A", "eco_throttle_hold_n")
    connect(hide, "B", "eco_throttle_n_far")
    connect(hide, "Y", "eco_throttle_hide")
    connect(hide_n, "A", "eco_throttle_hide")
    connect(hide_n, "Y", "eco_throttle_hide_n")
    connect(leaving_n, "A1", "eco_throttle_hold_n")
    connect(leaving_n, "A2", "eco_throttle_n")
    connect(leaving_n, "B", d1_true[0])
    connect(leaving_n, "Y", "eco_throttle_d1_leaving_n")
    connect(leaving, "A", "eco_throttle_d1_leaving_n")
    connect(leaving, "Y", "eco_throttle_d1_leaving")
    for cell, pin in room_pins:
        connect(cell, pin, "eco_throttle_d1_leaving")

    # Port gates: the lanes' ready and the port's valid, each low in a hidden cycle. The port's ready meets a
    # spare inverter first, since every input port must meet a buffer or inverter before any logic.
    ready_inverter = use(port_group, "inv", "port inverter of the lanes' ready")
    hide_local = use(port_group, "nor2", "hide, from its complement, its B input left tied low")
    ready_gate = use(port_group, "nor2", "ready")
    connect(ready_inverter, "A", ready_port)
    connect(ready_inverter, "Y", "eco_throttle_ready_port_n")
    connect(hide_local, "A", "eco_throttle_hide_n")
    connect(hide_local, "Y", "eco_throttle_hide_port")
    connect(ready_gate, "A", "eco_throttle_ready_port_n")
    connect(ready_gate, "B", "eco_throttle_hide_port")
    connect(ready_gate, "Y", "eco_throttle_ready")
    connect(ready_buffer, "A", "eco_throttle_ready")
    valid_gate = use(port_group, "nand2", "valid, inverted")
    valid_inverter = use(port_group, "inv", "valid")
    connect(valid_buffer, "Y", "eco_throttle_valid_port")
    connect(valid_gate, "A", "eco_throttle_valid_port")
    connect(valid_gate, "B", "eco_throttle_hide_n")
    connect(valid_gate, "Y", "eco_throttle_valid_n")
    connect(valid_inverter, "A", "eco_throttle_valid_n")
    connect(valid_inverter, "Y", "disp_valid")

    # Clock leaf and scan position of both new flops, spliced in a row between two flops of that leaf, so that
    # the throttle register's output sees the hold register's scan input beside it
    leaf, chain, position, before, after, sinks = clock_and_chain(design, chains, design.place(throttle_flop), set(),
                                                                 low_enough)
    for flop in (throttle_flop, hold_flop):
        connect(flop, "CLK", leaf)
        connect(flop, "SE", design.net(before, "SE"))
        lines.append(f"leaf {flop} {leaf} {sinks}")
    connect(throttle_flop, "SI", design.net(before, "QN"))
    connect(throttle_flop, "D", "eco_throttle_next")
    connect(throttle_flop, "QN", "eco_throttle_n")
    connect(hold_flop, "SI", "eco_throttle_n")
    connect(hold_flop, "D", "eco_throttle_hold_next")
    connect(hold_flop, "QN", "eco_throttle_hold_n")
    connect(after, "SI", "eco_throttle_hold_n")
    lines.append(f"chain {throttle_flop} {chain} {position} {before} {hold_flop}")
    lines.append(f"chain {hold_flop} {chain} {position} {throttle_flop} {after}")
    print(f"eco_throttle_plan: {throttle_flop} and {hold_flop} on {leaf} ({sinks} registers), chain {chain} between "
          f"{before} and {after}")

    # Every existing net that the edit changes is rerouted, so none may hold wires above the highest layer
    changed = set()
    for line in lines:
        fields = line.split()
        if fields[0] == "connect":
            cell, pin, net = fields[1:]
            changed.update(name for name in (design.cells[cell][1].get(pin), net) if name in design.nets)
    for net in sorted(changed):
        high = sorted(layer for layer in layers.get(net, ()) if int(layer.lstrip("M")) > top)
        if high:
            fail(f"the changed net {net} has wires on {', '.join(high)}, above {arguments.top_layer}")
    print(f"eco_throttle_plan: {len(changed)} existing nets change, all routed on {arguments.top_layer} and below")

    with open(arguments.out, "w") as output:
        output.write("# Dispatch throttle edit, written by scripts/eco_throttle_plan.py\n")
        output.write(f"# ready {ready_port} -> {ready_buffer} -> {ready_net}; valid {occupied_net} -> {valid_buffer} -> disp_valid\n")
        for group, kind, role, cell in uses:
            x, y = design.place(cell)
            output.write(f"spare {cell} {group} {kind} {x} {y} {role}\n")
        output.write("\n".join(lines) + "\n")
    print(f"eco_throttle_plan: {len(uses)} spares in groups {sorted(set(group for group, _, _, _ in uses))}, "
          f"{len(lines)} plan lines, written to {arguments.out}")


if __name__ == "__main__":
    main()
