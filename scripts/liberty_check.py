# Timing view against the routed block

import json
import os
import re
import sys

CELL = "heathfield"
ABSOLUTE_PS = 2.0
RELATIVE = 0.01

# Table points: name, clock slew and data slew in ps, output load in fF
# Each is moved to the nearest index that every table of the port has, on a tie the larger one.
POINTS = [("light", 40.0, 40.0, 10.0), ("heavy", 160.0, 160.0, 46.0)]

# Clock of each mode, and the ports that carry no setup, hold or clock-to-output arc in it
# The clock has only its own checks, the other clock is stopped by the clock mux, and scan_mode and scan_en are held by
# case analysis.
MODES = {
    "func": {"clock": "clk", "quiet": {"clk", "scan_clk", "scan_mode", "scan_en"}},
    "shift": {"clock": "scan_clk", "quiet": {"clk", "scan_clk", "scan_mode", "scan_en"}},
}


def fail(message):
    print(f"liberty_check: FAIL {message}")
    sys.exit(1)


class ParseError(Exception):
    pass


# Split Liberty text into tokens with their line numbers
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', re.S)


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"line {line}: cannot read '{text[position:position + 20]}'")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n"):
            yield token, line
        line += token.count("\n")
        position = match.end()


# Parse statements into groups of (name, arguments, attributes, subgroups)
class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            raise ParseError("unexpected end of file")
        return self.items[self.index]

    def take(self, expected=None):
        token, line = self.peek()
        if expected is not None and token != expected:
            raise ParseError(f"line {line}: expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def value_list(self):
        values = []
        self.take("(")
        while self.peek()[0] != ")":
            token = self.take()
            if token != ",":
                values.append(token.strip('"'))
        self.take(")")
        return values

    def group_body(self):
        attributes = {}
        groups = []
        self.take("{")
        while self.peek()[0] != "}":
            name, line = self.peek()
            if name in "{}():;,":
                raise ParseError(f"line {line}: unexpected '{name}'")
            self.take()
            token = self.peek()[0]
            if token == ":":
                self.take()
                # A simple attribute may also end with its line
                parts = []
                while self.peek()[0] != ";":
                    part, part_line = self.peek()
                    if part_line != line and parts:
                        break
                    if part in ("{", "}", "(", ")", ":") or part_line != line:
                        raise ParseError(f"line {line}: attribute {name} has no value")
                    parts.append(self.take().strip('"'))
                else:
                    self.take(";")
                attributes[name] = " ".join(parts)
            elif token == "(":
                arguments = self.value_list()
                if self.peek()[0] == "{":
                    subgroup = self.group_body()
                    groups.append((name, arguments, subgroup[0], subgroup[1], line))
                elif self.peek()[0] == ";":
                    self.take(";")
                    attributes.setdefault(name, []).append(arguments)
                else:
                    raise ParseError(f"line {line}: {name}(...) has neither a group nor ';'")
            else:
                raise ParseError(f"line {line}: cannot parse statement '{name} {token}'")
        self.take("}")
        return attributes, groups

    def library(self):
        name = self.take()
        if name != "library":
            raise ParseError(f"the file starts with '{name}', not library")
        arguments = self.value_list()
        attributes, groups = self.group_body()
        if self.index != len(self.items):
            raise ParseError(f"line {self.peek()[1]}: text after the library")
        return arguments, attributes, groups


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]
    except ValueError:
        raise ParseError(f"{where}: cannot read numbers '{text[:40]}'")


# Read one table as {(index_1, index_2): value} with the axes named
def read_table(group, templates, where):
    name, arguments, attributes, _, line = group
    where = f"{where} {name} at line {line}"
    if arguments == ["scalar"]:
        values = numbers(attributes["values"][0][0], where) if "values" in attributes else []
        if len(values) != 1:
            raise ParseError(f"{where}: a scalar table needs one value")
        return {"axes": [], "table": {(): values[0]}}
    if not arguments or arguments[0] not in templates:
        raise ParseError(f"{where}: unknown template {arguments}")
    variables, indices = templates[arguments[0]]
    for key in ("index_1", "index_2"):
        if key in attributes:
            number = int(key[-1]) - 1
            indices = list(indices)
            indices[number] = numbers(attributes[key][0][0], where)
    if "values" not in attributes:
        raise ParseError(f"{where}: no values")
    rows = [numbers(row, where) for row in attributes["values"][0]]
    if len(indices) == 1:
        if len(rows) != 1 or len(rows[0]) != len(indices[0]):
            raise ParseError(f"{where}: {len(rows[0])} values for {len(indices[0])} indices")
        return {"axes": variables, "table": {(index,): value for index, value in zip(indices[0], rows[0])}}
    if len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
        raise ParseError(f"{where}: table shape does not match its indices")
    table = {}
    for first, row in zip(indices[0], rows):
        for second, value in zip(indices[1], row):
            table[(first, second)] = value
    return {"axes": variables, "table": table}


def read_view(path):
    try:
        with open(path) as source:
            arguments, attributes, groups = Parser(source.read()).library()
        if attributes.get("time_unit") != "1ps":
            raise ParseError(f"time unit is {attributes.get('time_unit')}, not 1ps")
        if attributes.get("capacitive_load_unit") != [["1", "fF"]]:
            raise ParseError(f"load unit is {attributes.get('capacitive_load_unit')}, not 1 fF")
        templates = {}
        for name, group_arguments, group_attributes, _, line in groups:
            if name == "lu_table_template":
                variables = [group_attributes[key] for key in ("variable_1", "variable_2") if key in group_attributes]
                indices = [numbers(group_attributes[key][0][0], f"template at line {line}")
                           for key in ("index_1", "index_2") if key in group_attributes]
                if len(variables) != len(indices):
                    raise ParseError(f"line {line}: template {group_arguments[0]} has {len(variables)} axes, "
                                     f"{len(indices)} indices")
                templates[group_arguments[0]] = (variables, indices)
        cells = [group for group in groups if group[0] == "cell" and group[1] == [CELL]]
        if len(cells) != 1:
            raise ParseError(f"{len(cells)} cells named {CELL}")
        pins = {}
        stack = list(cells[0][3])
        while stack:
            name, group_arguments, group_attributes, subgroups, line = stack.pop()
            if name == "bus":
                stack.extend(subgroups)
                continue
            if name != "pin":
                continue
            pin = group_arguments[0]
            arcs = []
            for timing in subgroups:
                if timing[0] != "timing":
                    continue
                kind = timing[2].get("timing_type")
                related = timing[2].get("related_pin")
                tables = {}
                for table in timing[3]:
                    if table[0] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                        tables[table[0]] = read_table(table, templates, f"pin {pin}")
                arcs.append({"type": kind, "related": related, "tables": tables, "line": timing[4]})
            capacitance = numbers(group_attributes.get("capacitance", "0"), f"pin {pin} capacitance")
            if len(capacitance) != 1:
                raise ParseError(f"pin {pin} has capacitance '{group_attributes.get('capacitance')}'")
            pins[pin] = {"direction": group_attributes.get("direction"), "capacitance": capacitance[0], "arcs": arcs}
        return pins
    except (OSError, ParseError) as error:
        fail(f"{path}: {error}")


# Name the arcs each port needs: (kind, edge) for setup, hold and clock-to-output
def expected_arcs(pin, entry, clock):
    found = {}
    for arc in entry["arcs"]:
        kind = arc["type"]
        if kind in ("setup_rising", "hold_rising"):
            check = "setup" if kind == "setup_rising" else "hold"
            for edge in ("rise", "fall"):
                table = arc["tables"].get(f"{edge}_constraint")
                if table is None:
                    raise ParseError(f"pin {pin} {kind} at line {arc['line']} has no {edge}_constraint")
                key = (check, edge)
                if key in found:
                    raise ParseError(f"pin {pin} has two {check} arcs")
                found[key] = table
        elif kind == "rising_edge":
            check = "late"
            for edge in ("rise", "fall"):
                table = arc["tables"].get(f"cell_{edge}")
                if table is None:
                    raise ParseError(f"pin {pin} rising_edge at line {arc['line']} has no cell_{edge}")
                key = (check, edge)
                if key in found:
                    raise ParseError(f"pin {pin} has two {check} clock-to-output arcs")
                found[key] = table
        elif pin == clock and kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
            continue
        else:
            raise ParseError(f"pin {pin} has an arc of type {kind} at line {arc['line']}, which the check does not know")
        if arc["related"] != clock:
            raise ParseError(f"pin {pin} has a {kind} arc related to {arc['related']}, not {clock}")
    return found


AXIS_CLOCK = {"related_pin_transition", "input_net_transition"}
AXIS_DATA = {"constrained_pin_transition"}
AXIS_LOAD = {"total_output_net_capacitance"}


def has_axis(table, names):
    return any(variable in names for variable in table["axes"])


def axis_values(table, names):
    for number, variable in enumerate(table["axes"]):
        if variable in names:
            return {key[number] for key in table["table"]}
    raise ParseError(f"a table has no axis among {sorted(names)}")


def nearest(values, target, what):
    if not values:
        raise ParseError(f"no table index common to every {what}")
    return min(values, key=lambda value: (abs(value - target), -value))


# Read a table as a timer does at a chip load, with the view pin's own capacitance added to the load
# A table of the load alone is interpolated, or extrapolated from its end points, between its indices.
def look_up(table, clock, data, load, capacitance):
    if load is not None and capacitance and table["axes"] and all(variable in AXIS_LOAD for variable in table["axes"]):
        indices = sorted(key[0] for key in table["table"])
        if len(indices) < 2:
            raise ParseError("a load table with one index cannot take the pin capacitance")
        total = load + capacitance
        upper = next((number for number, index in enumerate(indices) if index >= total and number > 0), len(indices) - 1)
        low, high = indices[upper - 1], indices[upper]
        low_value, high_value = table["table"][(low,)], table["table"][(high,)]
        return low_value + (high_value - low_value) * (total - low) / (high - low)
    key = []
    for variable in table["axes"]:
        key.append(clock if variable in AXIS_CLOCK else data if variable in AXIS_DATA else
                   load if variable in AXIS_LOAD else None)
    if None in key or tuple(key) not in table["table"]:
        raise ParseError(f"no table point at {dict(zip(table['axes'], key))}")
    return table["table"][tuple(key)]


# The early view must equal the late one but for its clock-to-output arcs, which give the early ones of the block
def merge_early(pins, arcs, early_pins, clock):
    differences = []
    for pin in sorted(set(pins) | set(early_pins)):
        if pin not in pins or pin not in early_pins:
            differences.append(f"pin {pin} is in the {'early' if pin in early_pins else 'late'} view alone")
            continue
        early_arcs = expected_arcs(pin, early_pins[pin], clock)
        for (check, edge), table in sorted(early_arcs.items()):
            if check == "late":
                arcs[pin][("early", edge)] = table
            elif (check, edge) not in arcs[pin]:
                differences.append(f"pin {pin} {check} {edge} is in the early view alone")
            elif arcs[pin][(check, edge)] != table:
                differences.append(f"pin {pin} {check} {edge} differs between the late and the early view")
        if pins[pin]["capacitance"] != early_pins[pin]["capacitance"]:
            differences.append(f"pin {pin} capacitance differs between the late and the early view")
    return differences


def plan(view_path, early_path, plan_path, tcl_path, slew, mode):
    if mode not in MODES:
        fail(f"unknown mode {mode}")
    clock = MODES[mode]["clock"]
    pins = read_view(view_path)
    early_pins = read_view(early_path)
    slew = float(slew)
    try:
        arcs = {pin: expected_arcs(pin, entry, clock) for pin, entry in pins.items()}
        differences = merge_early(pins, arcs, early_pins, clock)
        points = []
        for name, clock_target, data_target, load_target in POINTS:
            clock_values = None
            for pin_arcs in arcs.values():
                for table in pin_arcs.values():
                    if has_axis(table, AXIS_CLOCK):
                        values = axis_values(table, AXIS_CLOCK)
                        clock_values = values if clock_values is None else clock_values & values
            clock_slew = slew if clock_values is None else nearest(clock_values, clock_target, "clock slew axis")
            transitions = {}
            loads = {}
            expected = {}
            for pin, pin_arcs in sorted(arcs.items()):
                if not pin_arcs:
                    continue
                direction = pins[pin]["direction"]
                if direction == "input":
                    tables = [table for table in pin_arcs.values() if has_axis(table, AXIS_DATA)]
                    if tables:
                        common = set.intersection(*[axis_values(table, AXIS_DATA) for table in tables])
                        transitions[pin] = nearest(common, data_target, f"data slew axis of {pin}")
                    else:
                        transitions[pin] = slew
                elif direction == "output":
                    common = set.intersection(*[axis_values(table, AXIS_LOAD) for table in pin_arcs.values()])
                    loads[pin] = nearest(common, load_target, f"load axis of {pin}")
                else:
                    raise ParseError(f"pin {pin} has direction {direction}")
                for (check, edge), table in pin_arcs.items():
                    expected[f"{pin} {check} {edge}"] = look_up(table, clock_slew, transitions.get(pin), loads.get(pin),
                                                                pins[pin]["capacitance"])
            points.append({"name": name, "clock": clock_slew, "transitions": transitions, "loads": loads,
                           "expected": expected})
            print(f"liberty_check: point {name}: {mode} mode, clock {clock} at {clock_slew} ps, "
                  f"{len(transitions)} input slews, {len(loads)} output loads, {len(expected)} arcs")
    except ParseError as error:
        fail(f"{view_path}: {error}")
    directions = {pin: entry["direction"] for pin, entry in pins.items()}
    with open(plan_path, "w") as target:
        json.dump({"view": view_path, "early_view": early_path, "mode": mode, "directions": directions,
                   "differences": differences, "points": points}, target, indent=1)
    with open(tcl_path, "w") as target:
        target.write(f"set quiet {{{' '.join(sorted(MODES[mode]['quiet']))}}}\n")
        target.write(f"set clock_port {clock}\n")
        for point in points:
            target.write(f"dict set points {point['name']} clock {point['clock']}\n")
            for kind in ("transitions", "loads"):
                pairs = " ".join(f"{{{pin}}} {value}" for pin, value in point[kind].items())
                target.write(f"dict set points {point['name']} {kind} [list {pairs}]\n")


def compare(plan_path, measured_path):
    with open(plan_path) as source:
        planned = json.load(source)
    directions = planned["directions"]
    if planned.get("mode") not in MODES:
        fail(f"{plan_path} names no known mode")
    quiet = MODES[planned["mode"]]["quiet"]

    # Read the block's ports and timing
    ports = {}
    measured = {}
    try:
        with open(measured_path) as source:
            for number, line in enumerate(source, 1):
                fields = line.split()
                if len(fields) == 3 and fields[0] == "port":
                    ports[fields[1]] = fields[2]
                elif len(fields) == 6 and fields[0] == "measure":
                    _, point, pin, check, edge, value = fields
                    measured[(point, f"{pin} {check} {edge}")] = None if value == "none" else float(value)
                elif fields[:1] == ["done"]:
                    continue
                else:
                    raise ParseError(f"line {number}: cannot parse '{line.strip()}'")
    except (OSError, ParseError, ValueError) as error:
        fail(f"{measured_path}: {error}")
    if not ports:
        fail(f"{measured_path} lists no ports of the block")

    # Check that the view and the block have the same ports
    misses = list(planned["differences"])
    for pin in sorted(set(ports) - set(directions)):
        misses.append(f"port {pin} of the block is missing from the view")
    for pin in sorted(set(directions) - set(ports)):
        misses.append(f"pin {pin} of the view is no port of the block")
    for pin in sorted(set(ports) & set(directions)):
        if ports[pin] != directions[pin]:
            misses.append(f"port {pin} is {ports[pin]} in the block and {directions[pin]} in the view")

    # Compare every arc at every point
    worst = {}
    compared = 0
    for point in planned["points"]:
        name = point["name"]
        expected = point["expected"]
        checked = 0
        for pin, direction in sorted(ports.items()):
            if pin in quiet:
                stray = [key for key in expected if key.split()[0] == pin]
                if stray:
                    misses.append(f"{name}: {pin} should carry no arc, the view has {stray[0]}")
                continue
            checks = ("setup", "hold") if direction == "input" else ("late", "early")
            for check in checks:
                for edge in ("rise", "fall"):
                    key = f"{pin} {check} {edge}"
                    view = expected.get(key)
                    block = measured.get((name, key), "unmeasured")
                    if view is None and pin in directions:
                        misses.append(f"{name}: {key} is missing from the view")
                    if block == "unmeasured":
                        misses.append(f"{name}: {key} was not timed on the block")
                        continue
                    if block is None:
                        misses.append(f"{name}: {key} has no path in the block")
                        continue
                    if view is None:
                        continue
                    difference = view - block
                    allowed = max(ABSOLUTE_PS, RELATIVE * abs(block))
                    checked += 1
                    if abs(difference) > allowed:
                        misses.append(f"{name}: {key} is {view:.2f} ps in the view and {block:.2f} ps in the block "
                                      f"({difference:+.2f}, allowed {allowed:.2f})")
                    if check not in worst or abs(difference) > abs(worst[check][0]):
                        worst[check] = (difference, f"{name} {key}", view, block)
        stale = [key for key in expected if (name, key) not in measured]
        for key in stale[:5]:
            misses.append(f"{name}: view arc {key} has no counterpart in the block")
        compared += checked
        print(f"liberty_check: point {name}: clock slew {point['clock']} ps, {checked} arcs compared")

    for check in ("setup", "hold", "late", "early"):
        if check in worst:
            difference, where, view, block = worst[check]
            print(f"liberty_check: worst {check} difference {difference:+.2f} ps at {where} "
                  f"(view {view:.2f}, block {block:.2f})")
        else:
            misses.append(f"no {check} arc was compared")
    with open(os.path.join(os.path.dirname(measured_path), "misses.txt"), "w") as target:
        target.writelines(f"{miss}\n" for miss in misses)
    for miss in misses[:50]:
        print(f"liberty_check: MISS {miss}")
    if len(misses) > 50:
        print(f"liberty_check: and {len(misses) - 50} more")
    largest = max((abs(entry[0]) for entry in worst.values()), default=0.0)
    print(f"liberty_check: {planned['mode']} mode, {compared} arcs compared, {len(misses)} misses, "
          f"largest difference {largest:.2f} ps")
    if misses:
        fail(f"{len(misses)} misses against {measured_path}")
    print(f"liberty_check: PASS {planned['view']} and {planned['early_view']}")


if __name__ == "__main__":
    if len(sys.argv) == 8 and sys.argv[1] == "plan":
        plan(*sys.argv[2:])
    elif len(sys.argv) == 4 and sys.argv[1] == "compare":
        compare(*sys.argv[2:])
    else:
        fail("usage: liberty_check.py plan VIEW EARLY_VIEW PLAN.json PLAN.tcl SLEW MODE | compare PLAN.json MEASURED.txt")
