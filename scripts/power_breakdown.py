#!/usr/bin/env python3
# Workload power by unit, cell class and register group

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GROUPS = ROOT / "scripts" / "power_groups.csv"


class InputError(Exception):
    pass


def say(text):
    print(f"power_breakdown: {text}", file=sys.stderr, flush=True)


def read_text(path, what):
    if not Path(path).is_file():
        raise InputError(f"missing {what} {path}")
    return Path(path).read_text(errors="replace")


# Liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?|(\w+)\s*\(([^)]*)\)\s*;|(\})', re.S)


def read_liberty(path, cells):
    """Pin directions, clock pins, functions and the kind of each cell."""
    text = re.sub(r"/\*.*?\*/", "", read_text(path, "Liberty file"), flags=re.S)
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, key, value, _, _, close = match.groups()
        if close:
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and "bus" not in stack[-1:] and "pin" not in stack[-1:]:
                pin = None
            continue
        if group:
            name = argument.strip().strip('"')
            if group == "cell" and len(stack) == 1:
                cell = cells.setdefault(name, {"pins": {}, "clock_pins": set(), "functions": {},
                                               "kind": "logic", "gate": {}, "state": None})
            elif cell is not None and group in ("pin", "bus") and stack[-1] in ("cell", "bus"):
                pin = re.sub(r"\[.*$", "", name)
                cell["pins"].setdefault(pin, None)
            elif cell is not None and group in ("ff", "latch") and stack[-1] == "cell":
                cell["kind"] = "register" if group == "ff" else "latch"
                cell["state"] = name.split(",")[0].strip()
            elif cell is not None and group == "memory" and stack[-1] == "cell":
                cell["kind"] = "sram"
            stack.append(group)
            continue
        if key is None or cell is None:
            continue
        value = value.strip().strip('"')
        if pin is not None and stack[-1] in ("pin", "bus"):
            if key == "direction":
                cell["pins"][pin] = value
            elif key == "clock" and value == "true":
                cell["clock_pins"].add(pin)
            elif key == "function":
                cell["functions"][pin] = value
            elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                cell["gate"][key[len("clock_gate_"):]] = pin
        elif stack[-1] == "cell":
            if key == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            elif key == "is_macro_cell" and value == "true" and cell["kind"] == "logic":
                cell["kind"] = "block"
    if stack:
        raise InputError(f"{path}: ends inside a group")
    return cells


def evaluate(function, values):
    """Value of a Liberty function for the given pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'&*|+^()01]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def unary():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            return not unary()
        if token == "(":
            value = either()
            position += 1
        elif token in ("0", "1"):
            value = token == "1"
        else:
            value = values[token]
        while peek() == "'":
            position += 1
            value = not value
        return value

    def both():
        nonlocal position
        value = unary()
        while peek() is not None and peek() not in ("|", "+", "^", ")"):
            if peek() in ("&", "*"):
                position += 1
            value = unary() and value
        return value

    def either():
        nonlocal position
        value = both()
        while peek() in ("|", "+", "^"):
            operator = peek()
            position += 1
            other = both()
            value = (value != other) if operator == "^" else (value or other)
        return value

    return either()


def classify_logic(cell):
    """Buffer, inverter or multiplexer by the truth table of its one output."""
    inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(outputs) != 1 or outputs[0] not in cell["functions"] or len(inputs) not in (1, 3):
        return None
    function = cell["functions"][outputs[0]]
    table = []
    for number in range(1 << len(inputs)):
        values = {pin: bool(number >> index & 1) for index, pin in enumerate(inputs)}
        table.append((values, evaluate(function, values)))
    if len(inputs) == 1:
        if all(out == values[inputs[0]] for values, out in table):
            return ("buffer", inputs, None)
        if all(out != values[inputs[0]] for values, out in table):
            return ("inverter", inputs, None)
        return None
    for select in inputs:
        first, second = [pin for pin in inputs if pin != select]
        for low, high in ((first, second), (second, first)):
            if all(out == (values[high] if values[select] else values[low]) for values, out in table):
                return ("mux", [low, high], select)
    return None


# Netlist

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))")


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped[1:])
        elif word is not None:
            yield ("word", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        elif other is not None:
            yield ("punct", other)


class Netlist:
    def __init__(self, path):
        text = read_text(path, "netlist")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.module = None
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.connections = {}
        self.alias = {}
        statement = []
        for token in tokens_of(text):
            statement.append(token)
            if token == ("punct", ";") or token == ("word", "endmodule"):
                self.statement(statement)
                statement = []
        if statement:
            raise InputError(f"{path}: netlist ends inside a statement: {self.show(statement)}")
        if self.module is None:
            raise InputError(f"{path}: no module")

    @staticmethod
    def show(statement):
        return " ".join(value for _, value in statement[:12])

    def statement(self, statement):
        kinds = [kind for kind, _ in statement]
        first = statement[0][1]
        if first == "endmodule":
            return
        if first == "module":
            self.module = statement[1][1]
            return
        if first in ("input", "output", "inout", "wire"):
            rest = statement[1:-1]
            bits = None
            if rest and rest[0] == ("punct", "["):
                high, low = int(rest[1][1]), int(rest[3][1])
                bits = (high, low)
                rest = rest[5:]
            for kind, value in rest:
                if kind in ("name", "word"):
                    if bits:
                        self.ranges[value] = bits
                    if first != "wire":
                        self.ports[value] = first
                elif value != ",":
                    raise InputError(f"unparsed declaration: {self.show(statement)}")
            return
        if first == "assign":
            equal = statement.index(("punct", "="))
            left = self.expression(statement[1:equal])
            right = self.expression(statement[equal + 1:-1])
            if len(left) != len(right):
                raise InputError(f"unparsed assignment: {self.show(statement)}")
            for one, other in zip(left, right):
                if one is not None and other is not None:
                    self.alias[one] = other
            return
        if kinds[0] in ("word", "name") and kinds[1] in ("word", "name") and statement[2] == ("punct", "("):
            cell, instance = statement[0][1], statement[1][1]
            pins = []
            body = statement[3:-2]
            position = 0
            while position < len(body):
                if body[position] == ("punct", ","):
                    position += 1
                    continue
                if body[position] != ("punct", ".") or body[position + 2] != ("punct", "("):
                    raise InputError(f"unparsed connection of {instance}: {self.show(body[position:])}")
                pin = body[position + 1][1]
                depth = 1
                end = position + 3
                while depth:
                    if body[end] == ("punct", "("):
                        depth += 1
                    elif body[end] == ("punct", ")"):
                        depth -= 1
                    end += 1
                pins.append((pin, self.expression(body[position + 3:end - 1])))
                position = end
            if statement[-2] != ("punct", ")"):
                raise InputError(f"unparsed instance {instance}")
            self.cells[instance] = cell
            self.connections[instance] = pins
            return
        raise InputError(f"unparsed netlist statement: {self.show(statement)}")

    def expression(self, tokens):
        if not tokens:
            return []
        if tokens[0] == ("punct", "{"):
            nets = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == ("punct", "{"):
                    depth += 1
                elif token == ("punct", "}"):
                    depth -= 1
                if token == ("punct", ",") and depth == 0:
                    nets += self.expression(part)
                    part = []
                else:
                    part.append(token)
            return nets + self.expression(part)
        kind, value = tokens[0]
        if kind == "const":
            width = int(value.split("'")[0])
            return [None] * width
        if kind not in ("name", "word"):
            raise InputError(f"unparsed net: {' '.join(v for _, v in tokens)}")
        if len(tokens) == 1:
            if value in self.ranges:
                high, low = self.ranges[value]
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            return [value]
        if tokens[1] == ("punct", "[") and len(tokens) == 4:
            return [f"{value}[{tokens[2][1]}]"]
        if tokens[1] == ("punct", "[") and len(tokens) == 6:
            high, low = int(tokens[2][1]), int(tokens[4][1])
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        raise InputError(f"unparsed net: {' '.join(v for _, v in tokens)}")

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise InputError(f"assignment loop at {net}")
        return net


# Sign-off inputs

def read_power(path):
    if not Path(path).is_file():
        raise InputError(f"missing power table {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: unparsed line")
            try:
                rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:]))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line")
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
APPLY_BLOCK = [
    re.compile(r"^foreach \{objects setter\} "),
    re.compile(r"^\s+foreach object \$objects \{$"),
    re.compile(r"^\s+set name "),
    re.compile(r"^\s+if \{\[info exists ::so::activity\(\$name\)\]\} "),
    re.compile(r"^\s+\}$"),
    re.compile(r"^\}$"),
]


def read_activity(path):
    """Toggles per second and static probability for each pin and port."""
    activity = {}
    lines = read_text(path, "activity file").splitlines()
    block = 0
    for number, line in enumerate(lines, 1):
        match = ACTIVITY.match(line)
        if match and block == 0:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line")
            continue
        if block < len(APPLY_BLOCK) and APPLY_BLOCK[block].match(line):
            block += 1
            continue
        raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
    if block != len(APPLY_BLOCK):
        raise InputError(f"{path}: ends before its apply block is complete, so it is cut short")
    return activity


def read_clocks(path):
    clocks = re.findall(r"create_clock\s.*?-period\s+(\S+)\s+\[get_ports\s+\{?([^}\]\s]+)\}?\]",
                        read_text(path, "mode constraints"))
    if not clocks:
        raise InputError(f"{path}: no clock on a port")
    return {port: float(period) for period, port in clocks}


def read_groups(path, level):
    groups = []
    text = read_text(path, "group table")
    for number, row in enumerate(csv.reader(text.splitlines()), 1):
        if number == 1:
            if row != ["level", "group", "pattern"]:
                raise InputError(f"{path}: unexpected header {row}")
            continue
        if len(row) != 3:
            raise InputError(f"{path}:{number}: unparsed line")
        if row[0] == level:
            try:
                groups.append((row[1], re.compile(row[2])))
            except re.error as error:
                raise InputError(f"{path}:{number}: bad pattern: {error}")
    if not groups:
        raise InputError(f"{path}: no groups for {level}")
    return groups


# Analysis

class Level:
    def __init__(self, power_dir, netlist_path, groups_path):
        power_dir = Path(power_dir)
        say(f"reading {power_dir}")
        self.power = read_power(power_dir / "instances.tsv")
        report_text = read_text(power_dir.parent / "report.json", "sign-off report")
        try:
            self.figures = json.loads(report_text)["figures"]
        except (ValueError, KeyError) as error:
            raise InputError(f"{power_dir.parent / 'report.json'}: unreadable: {error}")
        self.activity = read_activity(power_dir.parent / "activity" / "activity.tcl")
        self.clocks = read_clocks(power_dir / "mode.sdc")
        libraries = re.search(r"set ::so::libs \[list (.*)\]", read_text(power_dir / "power.tcl", "power script"))
        if not libraries:
            raise InputError(f"{power_dir / 'power.tcl'}: no Liberty list")
        self.library = {}
        for path in re.findall(r'"([^"]+)"', libraries.group(1)):
            read_liberty(path, self.library)
        say(f"reading {netlist_path}")
        self.netlist = Netlist(netlist_path)
        self.level = self.netlist.module
        self.groups = read_groups(groups_path, self.level)
        self.window_ns = self.figure("workload_ns")
        self.check_instances()
        self.build_nets()
        say("tracing the clock nets")
        self.trace_clocks()
        say("attributing logic to units")
        self.attribute_units()
        self.assign_groups()

    def figure(self, name):
        if name not in self.figures:
            raise InputError(f"sign-off report has no figure {name}")
        return float(self.figures[name])

    def check_instances(self):
        lacking = [name for name in self.power if name not in self.netlist.cells]
        if lacking:
            raise InputError(f"{len(lacking)} instances of the power table are not in the netlist, "
                             f"first {lacking[0]}")
        unpowered = [name for name in self.netlist.cells if name not in self.power]
        if unpowered:
            raise InputError(f"{len(unpowered)} netlist instances have no power, first {unpowered[0]}")
        unknown = sorted({cell for cell in self.netlist.cells.values() if cell not in self.library})
        if unknown:
            raise InputError(f"cells without Liberty: {', '.join(unknown[:5])}")

    def build_nets(self):
        self.loads = defaultdict(list)
        self.drivers = {}
        self.outputs = defaultdict(list)
        resolve = self.netlist.resolve
        for instance, pins in self.netlist.connections.items():
            cell = self.library[self.netlist.cells[instance]]
            for pin, nets in pins:
                if pin not in cell["pins"]:
                    raise InputError(f"{instance}: pin {pin} is not in the Liberty of {self.netlist.cells[instance]}")
                direction = cell["pins"][pin]
                for net in nets:
                    if net is None:
                        continue
                    net = resolve(net)
                    if direction == "output":
                        self.drivers[net] = (instance, pin)
                        self.outputs[instance].append(net)
                    else:
                        self.loads[net].append((instance, pin))
        self.port_nets = set()
        for port, direction in self.netlist.ports.items():
            if port in self.netlist.ranges:
                nets = self.netlist.expression([("word", port)])
            else:
                nets = [port]
            for net in nets:
                if direction == "output":
                    self.port_nets.add(resolve(net))

    def cell_of(self, instance):
        return self.library[self.netlist.cells[instance]]

    def trace_clocks(self):
        """Walk each clock port's nets through buffers, inverters, muxes and gates to the registers."""
        self.clock_cells = {}
        self.gates = {}
        self.sinks = {}
        self.below = defaultdict(set)
        logic_kind = {}
        for port in self.clocks:
            if port not in self.netlist.ports:
                raise InputError(f"clock port {port} is not a port of {self.level}")
            visited = set()
            pending = [(self.netlist.resolve(port), ())]
            while pending:
                net, path = pending.pop()
                if net in visited:
                    continue
                visited.add(net)
                for instance, pin in self.loads.get(net, []):
                    cell = self.cell_of(instance)
                    kind = cell["kind"]
                    if kind in ("register", "sram", "block") and pin in cell["clock_pins"]:
                        self.sinks.setdefault(instance, (port, path))
                        for upstream in path:
                            self.below[upstream].add(instance)
                        continue
                    if kind == "gate" and pin == cell["gate"].get("clock_pin"):
                        self.gates[instance] = (port, path)
                        for net_out in self.outputs[instance]:
                            pending.append((net_out, path + (instance,)))
                        continue
                    if kind == "logic":
                        name = self.netlist.cells[instance]
                        if name not in logic_kind:
                            logic_kind[name] = classify_logic(cell)
                        shape = logic_kind[name]
                        if shape and pin in shape[1]:
                            self.clock_cells[instance] = shape[0]
                            if shape[0] == "mux" and not self.selected(instance, pin, shape):
                                continue
                            for net_out in self.outputs[instance]:
                                pending.append((net_out, path + (instance,)))
                            continue
                        if not [p for p, d in cell["pins"].items() if d == "output"]:
                            self.clock_cells.setdefault(instance, "diode")
                            continue
                    raise InputError(f"cannot trace clock net {net} of {port}: it reaches pin {pin} of {instance} "
                                     f"({self.netlist.cells[instance]}), which is no register, gate, buffer, "
                                     f"inverter or mux input")
        for instance, cell_name in self.netlist.cells.items():
            cell = self.library[cell_name]
            wanted = cell["clock_pins"] if cell["kind"] in ("register", "sram", "block") else \
                ({cell["gate"].get("clock_pin")} if cell["kind"] == "gate" else set())
            connected = {pin for pin, nets in self.netlist.connections[instance] if any(nets)}
            if wanted & connected and instance not in self.sinks and instance not in self.gates:
                raise InputError(f"cannot trace the clock of {instance} ({cell_name}): no clock port reaches it")
        nested = [name for name, (_, path) in self.gates.items() if any(step in self.gates for step in path)]
        if nested:
            say(f"{len(nested)} clock gates sit behind other gates, first {nested[0]}")
        self.frequency = {}
        for port in self.clocks:
            if port not in self.activity:
                raise InputError(f"no activity for clock port {port}")
            self.frequency[port] = self.activity[port][0] / 2.0

    def selected(self, mux, pin, shape):
        """Whether a clock mux passes this input in the workload, from its select pin."""
        key = f"{mux}.{shape[2]}"
        if key not in self.activity:
            raise InputError(f"no activity for {key}")
        high = self.activity[key][1]
        return high > 0.0 if pin == shape[1][1] else high < 1.0

    def enabled(self, gate):
        """Share of clock cycles in which a gate passes the clock, from its enable and test pins."""
        cell = self.cell_of(gate)
        share = 0.0
        for role in ("enable_pin", "test_pin"):
            pin = cell["gate"].get(role)
            if pin is None:
                continue
            key = f"{gate}.{pin}"
            if key not in self.activity:
                raise InputError(f"no activity for {key}")
            share += self.activity[key][1]
        return min(share, 1.0)

    def unit_of(self, instance):
        if "." not in instance:
            return None
        parts = instance.split(".")
        if parts[0].startswith("g_") and len(parts) > 1:
            return f"{parts[0]}.{parts[1]}"
        return parts[0]

    def attribute_units(self):
        """Split the power of unnamed logic over the units of the registers and ports that it feeds."""
        self.share = defaultdict(lambda: defaultdict(float))
        endpoints = {}
        level_name = "level"

        def ends(instance, trail):
            if instance in endpoints:
                return endpoints[instance]
            if instance in trail:
                raise InputError(f"combinational loop through {instance}")
            trail.add(instance)
            found = set()
            for net in self.outputs[instance]:
                if net in self.port_nets:
                    found.add(level_name)
                for load, _ in self.loads.get(net, []):
                    if self.is_named(load):
                        found.add(self.unit_of(load) or level_name)
                    else:
                        found |= ends(load, trail)
            trail.discard(instance)
            endpoints[instance] = found or {level_name}
            return endpoints[instance]

        sys.setrecursionlimit(100000)
        for instance, cell_name in self.netlist.cells.items():
            power = self.power[instance][4]
            if instance in self.clock_cells and not self.unit_of(instance):
                self.share["clock tree"][instance] += power
                continue
            if self.is_named(instance):
                unit = self.unit_of(instance) or level_name
                self.share[unit][instance] += power
                continue
            units = ends(instance, set())
            for unit in units:
                self.share[unit][instance] += power / len(units)

    def is_named(self, instance):
        """Registers, gates, macros and RTL-instantiated cells keep their place in the RTL."""
        kind = self.cell_of(instance)["kind"]
        return kind in ("register", "latch", "gate", "sram", "block") or self.unit_of(instance) is not None

    def assign_groups(self):
        self.flops = {}
        unmatched = []
        for instance, cell_name in self.netlist.cells.items():
            cell = self.library[cell_name]
            if cell["kind"] != "register":
                continue
            group = next((name for name, pattern in self.groups if pattern.match(instance)), None)
            if group is None:
                unmatched.append(instance)
                continue
            port, path = self.sinks[instance]
            gates = [step for step in path if step in self.gates]
            cycles = self.frequency[port] * self.window_ns * 1e-9
            clocked = cycles * min((self.enabled(gate) for gate in gates), default=1.0)
            outputs = [pin for pin, function in cell["functions"].items() if function == cell["state"]]
            if not outputs:
                raise InputError(f"no state output on {cell_name}")
            key = f"{instance}.{outputs[0]}"
            if key not in self.activity:
                raise InputError(f"no activity for {key}")
            changes = self.activity[key][0] * self.window_ns * 1e-9
            self.flops[instance] = {"group": group, "port": port, "gated": bool(gates), "cycles": cycles,
                                    "clocked": clocked, "changes": min(changes, clocked)}
        if unmatched:
            raise InputError(f"{len(unmatched)} flops match no group of {self.level}, first {unmatched[0]}")


# Tables

def table(title, headers, rows, aligns):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + " ".join(header.ljust(width) for header, width in zip(headers, widths)))
    lines.append("   " + rule)
    for row in cells[1:]:
        line = " ".join(value.rjust(width) if align == "r" else value.ljust(width)
                        for value, width, align in zip(row, widths, aligns))
        lines.append("   " + line.rstrip())
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def unit_order(name):
    return (name in ("clock tree", "level"), name)


def report(level, blocks):
    power = level.power
    total = sum(row[4] for row in power.values())
    figures = level.figures
    name = level.level
    out = []

    # window and clocks
    rows = []
    for port, period in sorted(level.clocks.items()):
        frequency = level.frequency[port]
        rows.append([port, f"{frequency / 1e6:.3f}", f"{period:.3f}", f"{level.window_ns:,.1f}",
                     f"{frequency * level.window_ns * 1e-9:,.0f}"])
    out.append(table(f"Workload window of {name}", ["clock port", "MHz (activity)", "period, ns (SDC)",
                                                      "window, ns", "cycles"], rows, "lrrrr"))

    # sign-off split
    names = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
             ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw"),
             ("pad", "pad_power_mw")]
    rows = [[label, f"{level.figure(key):.3f}", percent(level.figure(key), level.figure("power_mw"))]
            for label, key in names]
    rows.append(["total", f"{level.figure('power_mw'):.3f}", "100.0%"])
    rows.append(["internal", f"{level.figure('internal_power_mw'):.3f}",
                 percent(level.figure("internal_power_mw"), level.figure("power_mw"))])
    rows.append(["switching", f"{level.figure('switching_power_mw'):.3f}",
                 percent(level.figure("switching_power_mw"), level.figure("power_mw"))])
    rows.append(["leakage", f"{level.figure('leakage_power_mw'):.3f}",
                 percent(level.figure("leakage_power_mw"), level.figure("power_mw"))])
    rows.append(["sum of the instance table", mw(total), percent(total * 1e3, level.figure("power_mw"))])
    out.append(table(f"Sign-off's split of {name} as reported", ["part", "mW", "share"], rows, "lrr"))

    # units
    block_power = {}
    for instance, report_path in blocks.items():
        if instance not in level.netlist.cells or level.cell_of(instance)["kind"] != "block":
            raise InputError(f"{instance} is no hard block of {name}")
        try:
            block_power[instance] = float(json.loads(read_text(report_path, "block report"))["figures"]["power_mw"]) * 1e-3
        except (ValueError, KeyError) as error:
            raise InputError(f"{report_path}: unreadable: {error}")
    grand = total + sum(block_power.values())
    rows = []
    for unit in sorted(level.share, key=unit_order):
        instances = level.share[unit]
        own = sum(instances.values())
        named = [instance for instance in instances if level.is_named(instance) or unit == "clock tree"]
        named_power = sum(instances[instance] for instance in named)
        label = "level's own cells" if unit == "level" else unit
        row = [label, f"{len(named):,}", mw(named_power), mw(own - named_power), mw(own), percent(own, total)]
        rows.append(row + ([percent(own, grand)] if blocks else []))
    for instance, value in sorted(block_power.items()):
        rows.append([f"{instance}, own sign-off", "", "", "", mw(value), "", percent(value, grand)])
    rows.append(["all", "", "", "", mw(total), "100.0%"] + ([percent(total, grand)] if blocks else []))
    if blocks:
        rows.append(["all, with the blocks", "", "", "", mw(grand), "", "100.0%"])
    headers = ["unit", "named cells", "named, mW", "logic fed, mW", "total, mW", "share"]
    out.append(table(f"Power of {name} by unit", headers + (["share with blocks"] if blocks else []),
                     rows, "lrrrrrr"))

    # cell classes
    classes = defaultdict(lambda: [0, 0.0])
    for instance, cell_name in level.netlist.cells.items():
        kind = level.library[cell_name]["kind"]
        value = power[instance][4]
        if instance in level.clock_cells:
            key = "clock buffers, inverters and muxes"
        elif kind == "gate":
            key = "clock gates"
        elif kind == "register":
            key = f"flops: {level.flops[instance]['group']}"
        elif kind == "sram":
            key = "SRAMs"
        elif kind == "block":
            key = "hard blocks (Liberty)"
        else:
            key = "other logic"
        classes[key][0] += 1
        classes[key][1] += value
    fixed = ["clock buffers, inverters and muxes", "clock gates"]
    group_keys = [f"flops: {group}" for group in dict.fromkeys(group for group, _ in level.groups)
                  if f"flops: {group}" in classes]
    rows = []
    for key in fixed + group_keys + ["SRAMs", "hard blocks (Liberty)", "other logic"]:
        if key in classes:
            count, value = classes[key]
            rows.append([key, f"{count:,}", mw(value), percent(value, total)])
    flops_total = sum(classes[key][1] for key in group_keys)
    rows.append(["all flops", f"{sum(classes[key][0] for key in group_keys):,}", mw(flops_total),
                 percent(flops_total, total)])
    rows.append(["all", f"{len(power):,}", mw(total), "100.0%"])
    out.append(table(f"Power of {name} by cell class", ["class", "cells", "mW", "share"], rows, "lrrr"))

    # clock cost carried down to the sinks
    clock_share = defaultdict(float)
    for instance in list(level.clock_cells) + list(level.gates):
        sinks = level.below.get(instance)
        if sinks:
            for sink in sinks:
                clock_share[sink] += power[instance][4] / len(sinks)

    # clock cost by kind of sink
    kinds = defaultdict(lambda: [0, 0.0])
    for sink in level.sinks:
        kind = level.cell_of(sink)["kind"]
        if kind == "register":
            key = "flops behind a clock gate" if level.flops[sink]["gated"] else "free-running flops"
        else:
            key = "SRAM clock pins" if kind == "sram" else "hard block clock pins"
        kinds[key][0] += 1
        kinds[key][1] += clock_share[sink]
    tree_total = sum(power[instance][4] for instance in list(level.clock_cells) + list(level.gates))
    rows = [[key, f"{kinds[key][0]:,}", mw(kinds[key][1]), percent(kinds[key][1], tree_total)]
            for key in ("free-running flops", "flops behind a clock gate", "SRAM clock pins", "hard block clock pins")
            if key in kinds]
    rows.append(["all sinks", f"{len(level.sinks):,}", mw(sum(value for _, value in kinds.values())),
                 percent(sum(value for _, value in kinds.values()), tree_total)])
    out.append(table(f"Clock buffers and gates of {name} charged to the sinks below them",
                     ["sinks", "count", "mW", "share of clock"], rows, "lrrr"))

    # register groups
    by_group = defaultdict(list)
    for instance, flop in level.flops.items():
        by_group[flop["group"]].append(instance)
    rows = []
    for group in dict.fromkeys(group for group, _ in level.groups):
        members = by_group.get(group)
        if not members:
            continue
        value = sum(power[instance][4] for instance in members)
        tree = sum(clock_share[instance] for instance in members)
        cycles = sum(level.flops[instance]["cycles"] for instance in members)
        clocked = sum(level.flops[instance]["clocked"] for instance in members)
        changes = sum(level.flops[instance]["changes"] for instance in members)
        gated = sum(level.flops[instance]["gated"] for instance in members)
        rows.append([group, f"{len(members):,}", f"{gated:,}", mw(value), percent(value, total), mw(tree),
                     percent(clocked, cycles), f"{(clocked - changes) / 1e6:.2f}",
                     percent(clocked - changes, clocked)])
    flops = list(level.flops.values())
    cycles = sum(flop["cycles"] for flop in flops)
    clocked = sum(flop["clocked"] for flop in flops)
    changes = sum(flop["changes"] for flop in flops)
    value = sum(power[instance][4] for instance in level.flops)
    tree = sum(clock_share[instance] for instance in level.flops)
    rows.append(["all flops", f"{len(flops):,}", f"{sum(flop['gated'] for flop in flops):,}", mw(value),
                 percent(value, total), mw(tree), percent(clocked, cycles),
                 f"{(clocked - changes) / 1e6:.2f}", percent(clocked - changes, clocked)])
    out.append(table(f"Register groups of {name}: power and cycles clocked while holding",
                     ["group", "flops", "gated", "mW", "share", "clock above, mW", "clocked",
                      "held, M", "held of clocked"], rows, "lrrrrrrrr"))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Workload power of one level by unit, cell class and register group")
    parser.add_argument("power_dir", help="sign-off power folder (with ../activity and ../report.json)")
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--groups", default=str(GROUPS), help="register group table (CSV)")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=REPORT",
                        help="hard block instance and its own sign-off report")
    parser.add_argument("--out", help="RST file to write (default: standard output)")
    arguments = parser.parse_args()
    try:
        blocks = {}
        for item in arguments.block:
            if "=" not in item:
                raise InputError(f"--block takes INSTANCE=REPORT, not {item}")
            instance, path = item.split("=", 1)
            blocks[instance] = path
        level = Level(arguments.power_dir, arguments.netlist, arguments.groups)
        text = report(level, blocks)
    except (InputError, OSError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 2
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
        say(f"wrote {arguments.out}")
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
