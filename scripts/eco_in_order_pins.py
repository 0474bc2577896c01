#!/usr/bin/env python3
"""In-order ECO: find the pins that take the gated memory bit"""

import argparse
import gzip
import random
import re
import sys

ENTRIES = 32
WARP_ENTRIES = 4
PACKET_KIND = 74
PACKET_IN_ORDER = 10
PATTERNS = 1 << 15
IN_ORDER_FLOP = "u_input.in_order$_SDFFE_PP0P_"


def log(text):
    print(f"eco_in_order_pins: {text}", flush=True)


def fail(text):
    print(f"eco_in_order_pins: FAIL, {text}", flush=True)
    sys.exit(1)


# Liberty functions of the combinational cells
def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            cell = pin = None
            for line in channel:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    code = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: f"v['{match.group(0)}']", expression)
    return names, eval(f"lambda v, mask: ({code}) & mask")


# Flat netlist as written by synthesis or the router
class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        with open(path) as channel:
            text = channel.read()
        body = text[text.index(");") + 2:]
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for master, name, connections in re.findall(
                r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("input", "output", "wire", "module"):
                continue
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                value = value.strip()
                if value.startswith("{"):
                    parts = [part.strip() for part in value[1:-1].split(",")]
                    for index, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{index}]"] = self.net_name(part)
                elif value:
                    pins[pin] = self.net_name(value)
            self.cells[self.net_name(name)] = (master, pins)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].split()[0] if " " in text else text[1:]
        return text.replace(" ", "")


def is_register(master):
    return master.startswith(("DFFHQN", "SDFH"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fakeregfile")


# Bit-parallel simulation of the combinational logic between registers, ports and macros
class Model:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.sequence = self.order()

    def is_output(self, master, pin):
        if is_register(master):
            return pin in ("QN", "Q")
        if is_clock_gate(master):
            return pin == "GCLK"
        if is_macro(master):
            return pin.startswith("rdata")
        if master.startswith(("TIEHI", "TIELO")):
            return pin in ("H", "L")
        return pin in self.functions.get(master, {})

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.functions[master][pin])
        return self.compiled[key]

    def order(self):
        done = set(net for net, (name, pin) in self.drivers.items()
                   if self.source(self.netlist.cells[name][0]))
        done.update(port for port, direction in self.netlist.ports.items() if direction == "input")
        pending = {}
        ready = []
        for name, (master, pins) in self.netlist.cells.items():
            if self.source(master):
                continue
            inputs = [net for pin, net in pins.items() if not self.is_output(master, pin) and net not in done
                      and not net.startswith(("1'b", "1'h"))]
            pending[name] = len(set(inputs))
            if pending[name] == 0:
                ready.append(name)
        waiting = {}
        for name, count in pending.items():
            if count:
                master, pins = self.netlist.cells[name]
                for net in set(net for pin, net in pins.items() if not self.is_output(master, pin)):
                    if net not in done and not net.startswith(("1'b", "1'h")):
                        waiting.setdefault(net, []).append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.netlist.cells[name]
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    for load in waiting.get(net, []):
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(pending):
            fail(f"{len(pending) - len(order)} cells sit on a combinational loop or an undriven net")
        return order

    @staticmethod
    def source(master):
        return is_register(master) or is_clock_gate(master) or is_macro(master) or master.startswith(("TIEHI", "TIELO"))

    # Evaluate every net from the free variables: ports, register states and macro outputs
    def evaluate(self, variables, mask):
        values = {"1'b0": 0, "1'b1": mask}
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                values[port] = variables.get(port, 0)
        for name, (master, pins) in self.netlist.cells.items():
            if is_register(master):
                state = variables[("register", name)]
                for pin, net in pins.items():
                    if pin == "QN":
                        values[net] = ~state & mask
                    elif pin == "Q":
                        values[net] = state
            elif is_macro(master):
                for pin, net in pins.items():
                    if pin.startswith("rdata"):
                        values[net] = variables[("macro", name, pin)]
            elif master.startswith("TIEHI"):
                values[pins["H"]] = mask
            elif master.startswith("TIELO"):
                values[pins["L"]] = 0
            elif is_clock_gate(master) and "GCLK" in pins:
                values[pins["GCLK"]] = 0
        for name in self.sequence:
            master, pins = self.netlist.cells[name]
            for pin in self.functions[master]:
                if pin not in pins:
                    continue
                inputs, function = self.function(master, pin)
                values[pins[pin]] = function({input: values.get(pins.get(input), 0) for input in inputs}, mask)
        return values

    # The points that the two netlists must agree on: register and clock-gate inputs, macro inputs, outputs
    def observed(self, values):
        points = {}
        for name, (master, pins) in self.netlist.cells.items():
            if is_register(master):
                points[("register", name)] = values.get(pins.get("D"), 0)
            elif is_clock_gate(master):
                points[("gate", name)] = values.get(pins.get("ENA"), 0)
            elif is_macro(master):
                for pin, net in pins.items():
                    if not pin.startswith("rdata") and pin not in ("rclk", "wclk"):
                        points[("macro", name, pin)] = values.get(net, 0)
        for port, direction in self.netlist.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                points[("port", port)] = values.get(port, 0)
        return points


# Random variables with a mix of biases, so that wide conjunctions are met too
def random_variables(netlists, mask, seed):
    generator = random.Random(seed)
    bits = mask.bit_length()

    # Draw a word whose bits are 1 with a chance of 1/8, 1/2 or 7/8
    def draw():
        bias = generator.choice(("low", "half", "half", "high"))
        if bias == "half":
            return generator.getrandbits(bits)
        words = [generator.getrandbits(bits) for _ in range(3)]
        if bias == "low":
            return words[0] & words[1] & words[2]
        return words[0] | words[1] | words[2]

    variables = {}
    for netlist in netlists:
        for port, direction in netlist.ports.items():
            if direction == "input" and port not in variables:
                variables[port] = draw()
        for name, (master, pins) in netlist.cells.items():
            if is_register(master) and ("register", name) not in variables:
                variables[("register", name)] = draw()
            elif is_macro(master):
                for pin in pins:
                    if pin.startswith("rdata") and ("macro", name, pin) not in variables:
                        variables[("macro", name, pin)] = draw()
    for port in ("scan_en", "scan_mode"):
        variables[port] = 0
    return variables


def register(netlist, pattern):
    names = [name for name, (master, pins) in netlist.cells.items() if is_register(master) and re.fullmatch(pattern, name)]
    if len(names) != 1:
        fail(f"{len(names)} registers match {pattern}")
    return names[0]


# Follow a net through buffers to its logic loads
def logic_loads(model, net):
    loads = []
    nets = [net]
    while nets:
        net = nets.pop()
        for name, pin in model.loads.get(net, []):
            master, pins = model.netlist.cells[name]
            if master.startswith("BUF"):
                nets.append(pins["Y"])
            elif is_register(master) and pin == "SI":
                continue
            else:
                loads.append((name, pin))
    return loads


# Registers in the fan-in cone of a cell's other inputs, up to a depth
def cone_registers(model, name, skip_pin, depth):
    found = set()
    master, pins = model.netlist.cells[name]
    frontier = [net for pin, net in pins.items() if pin != skip_pin and not model.is_output(master, pin)]
    seen = set()
    for _ in range(depth):
        next_frontier = []
        for net in frontier:
            if net in seen or net not in model.drivers:
                continue
            seen.add(net)
            driver, pin = model.drivers[net]
            driver_master, driver_pins = model.netlist.cells[driver]
            if is_register(driver_master):
                found.add(driver)
            elif not Model.source(driver_master):
                next_frontier += [n for p, n in driver_pins.items() if not model.is_output(driver_master, p)]
        frontier = next_frontier
    return found


# Add the register and one gate for each entry's loads to a copy of the netlist
def edited(netlist, aoi, gates):
    copy = Netlist.__new__(Netlist)
    copy.ports = netlist.ports
    copy.cells = dict(netlist.cells)
    copy.cells[IN_ORDER_FLOP] = ("SDFHx1_ASAP7_75t_R", {"D": "eco_in_order_next", "QN": "eco_in_order_n"})
    copy.cells["eco_in_order_next_gate"] = ("AOI221x1_ASAP7_75t_R", {
        "A1": aoi["A1"], "A2": aoi["A2"], "B1": aoi["B1"], "B2": "eco_in_order_n", "C": aoi["C"], "Y": "eco_in_order_next"})
    for entry, loads in gates:
        gated = f"eco_in_order_memory_{entry}"
        source = copy.cells[loads[0][0]][1][loads[0][1]]
        copy.cells[f"eco_in_order_gate_{entry}"] = ("AND2x2_ASAP7_75t_R", {"A": source, "B": "eco_in_order_n", "Y": gated})
        for name, pin in loads:
            master, pins = copy.cells[name]
            if pins[pin] != source:
                fail(f"the loads of entry {entry} do not share one net")
            copy.cells[name] = (master, dict(pins, **{pin: gated}))
    return copy


def differences(model, reference_points, variables, mask):
    points = model.observed(model.evaluate(variables, mask))
    missing = [point for point in reference_points if point not in points]
    if missing:
        fail(f"{len(missing)} points of the reference are not in the edited netlist, such as {missing[0]}")
    return [point for point, value in reference_points.items() if points[point] != value]


def main():
    parser = argparse.ArgumentParser(description="Find the pins of the in-order ECO and check them by simulation")
    parser.add_argument("--netlist", required=True, help="routed release 1.0 netlist")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="table of nets and pins for the edit")
    parser.add_argument("--drop-entry", type=int, help="leave one entry's gate out, to see the check fail")
    arguments = parser.parse_args()

    # Read the libraries and both netlists
    functions = read_liberty(arguments.liberty)
    log(f"{len(functions)} cells from {len(arguments.liberty)} libraries")
    netlist = Netlist(arguments.netlist)
    reference = Netlist(arguments.reference)
    log(f"{len(netlist.cells)} cells in {arguments.netlist}, {len(reference.cells)} in {arguments.reference}")
    if IN_ORDER_FLOP in netlist.cells:
        fail(f"{IN_ORDER_FLOP} is in the netlist already")
    if IN_ORDER_FLOP not in reference.cells:
        fail(f"{IN_ORDER_FLOP} is not in the reference")
    model = Model(netlist, functions)
    mask = (1 << PATTERNS) - 1
    variables = random_variables([netlist, reference], mask, 1)
    values = model.evaluate(variables, mask)

    # Find the nets of the register's next state by their function over the configuration registers
    reset = variables[("register", register(netlist, r"u_input\.reset_q\$\S*"))]
    valid = variables[("register", register(netlist, r"u_input\.input_valid\$\S*"))]
    kind = variables[("register", register(netlist, rf"u_input\.input_data\[{PACKET_KIND}\]\$\S*"))]
    data = register(netlist, rf"u_input\.input_data\[{PACKET_IN_ORDER}\]\$\S*")
    config = valid & kind
    wanted = {"A1": config & ~reset & mask, "B1": ~config & ~reset & mask, "C": reset}
    enable_flop = register(netlist, r"u_input\.warp_enable\[0\]\$\S*")
    aoi = {"A2": netlist.cells[data][1]["QN"]}
    enable_cone = set()
    frontier = [netlist.cells[enable_flop][1]["D"]]
    for _ in range(4):
        enable_cone.update(frontier)
        frontier = [n for net in frontier if net in model.drivers
                    for p, n in netlist.cells[model.drivers[net][0]][1].items()
                    if not model.is_output(netlist.cells[model.drivers[net][0]][0], p)]
    for pin, signature in wanted.items():
        matches = sorted(net for net, value in values.items() if value == signature and net in model.drivers)
        if not matches:
            fail(f"no net carries the function of pin {pin}")
        inside = [net for net in matches if net in enable_cone]
        aoi[pin] = (inside or matches)[0]
        driver = model.drivers[aoi[pin]]
        log(f"AOI221 {pin}: net {aoi[pin]} from {driver[0]} ({netlist.cells[driver[0]][0]}), "
            f"{len(matches)} nets carry it, {len(inside)} of them in the cone of {enable_flop}")

    # List each entry's memory loads, and the ones whose other inputs see the entry's age bits
    entries = []
    for entry in range(ENTRIES):
        flop = register(netlist, rf"u_issue_buffer\.entry_memory\[{entry}\]\$\S*")
        loads = sorted(logic_loads(model, netlist.cells[flop][1]["QN"]))
        older = {register(netlist, rf"u_issue_buffer\.entry_older\[{entry * WARP_ENTRIES + bit}\]\$\S*")
                 for bit in range(WARP_ENTRIES)}
        ordering = [load for load in loads if cone_registers(model, load[0], load[1], 2) & older]
        entries.append((entry, loads, ordering))
        log(f"entry {entry}: {len(loads)} loads, {len(ordering)} with the age bits: "
            + ", ".join(f"{name}/{pin} ({netlist.cells[name][0]})" for name, pin in ordering))

    # Check each entry's pins against the reference with every other entry empty, so that only this entry
    # can be selected, and try every other set of its loads, fewest first, if the structural one fails
    chosen = {}
    reference_model = Model(reference, functions)
    for entry, loads, ordering in entries:
        if entry == arguments.drop_entry:
            log(f"entry {entry}: left out on request")
            continue
        local = dict(variables)
        for other in range(ENTRIES):
            if other != entry:
                for design in (netlist, reference):
                    local[("register", register(design, rf"u_issue_buffer\.entry_valid\[{other}\]\$\S*"))] = 0
        reference_points = reference_model.observed(reference_model.evaluate(local, mask))
        subsets = sorted(range(1, 1 << len(loads)), key=lambda subset: bin(subset).count("1")) if len(loads) <= 6 else []
        candidates = [ordering] + [[load for bit, load in enumerate(loads) if subset >> bit & 1] for subset in subsets]
        for candidate in candidates:
            if not candidate:
                continue
            wrong = differences(Model(edited(netlist, aoi, [(entry, candidate)]), functions), reference_points, local, mask)
            if not wrong:
                chosen[entry] = candidate
                log(f"entry {entry}: gate on " + ", ".join(f"{name}/{pin}" for name, pin in candidate)
                    + (" (the structural choice)" if candidate == ordering else " (found by search)"))
                break
        else:
            fail(f"entry {entry}: no set of its {len(loads)} memory loads gives the patched function")

    # Check the whole edit with fresh patterns
    gates = [(entry, chosen[entry]) for entry in sorted(chosen)]
    variables = random_variables([netlist, reference], mask, 2)
    reference_points = reference_model.observed(reference_model.evaluate(variables, mask))
    wrong = differences(Model(edited(netlist, aoi, gates), functions), reference_points, variables, mask)
    if wrong:
        fail(f"the whole edit differs from the reference at {len(wrong)} points, such as "
             + ", ".join(str(point) for point in wrong[:4]))
    log(f"the whole edit, {len(gates)} gates, agrees with the reference at {len(reference_points)} points "
        f"over {PATTERNS} random patterns")
    if arguments.drop_entry is not None:
        fail(f"entry {arguments.drop_entry} was left out, yet the edit agrees with the reference")

    # Write the table
    with open(arguments.out, "w") as channel:
        channel.write(f"# Nets and pins of the in-order ECO, written by scripts/eco_in_order_pins.py from {arguments.netlist}\n")
        channel.write("# next PIN NET: input of the register's next-state gate\n")
        channel.write("# gate ENTRY CELL PIN: a memory load that takes the bit gated by in_order\n")
        for pin in ("A1", "A2", "B1", "C"):
            channel.write(f"next {pin} {aoi[pin]}\n")
        for entry in sorted(chosen):
            for name, pin in chosen[entry]:
                channel.write(f"gate {entry} {name} {pin}\n")
    log(f"PASS, {len(gates)} gates on {sum(len(loads) for entry, loads in gates)} pins written to {arguments.out}")


if __name__ == "__main__":
    main()
