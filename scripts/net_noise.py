#!/usr/bin/env python3
"""Coupling noise on the quiet nets of a routed level."""

import argparse
import csv
import heapq
import math
import re
import sys
from collections import defaultdict

# Pins that make a net part of a tree, by class
RESET_PINS = {"RESET_B", "SET_B"}
SCAN_ENABLE_PINS = {"SCE", "SE"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "GATE_CLK"}

# Cells that pass a tree on, and the inputs that carry it
PASS_INPUTS = [
    (re.compile(r"^sg13g2_(buf|inv|dlygate|dlygate4sd\d)_?\w*$"), ("A",)),
    (re.compile(r"^sg13g2_mux2_\d+$"), ("A0", "A1")),
    (re.compile(r"^sg13g2_s?lgcp_\d+$"), ("CLK",)),
]
# Cells that load a net but are no tree's part or driver
DIODES = re.compile(r"^sg13g2_antenna")
# Drivers that never switch
TIES = re.compile(r"^sg13g2_tie")


class InputError(Exception):
    """An input that can't be read; the script then ends with exit 2."""


# ---------------------------------------------------------------- Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'"[^"]*"|[A-Za-z0-9_.\-+!\[\]:]+|[{}();,:]')
    for match in token.finditer(text):
        yield match.group(0)


def parse_liberty(path):
    """Cells by name: {pin: {"direction", "capacitance", "tables": {kind: (i1, i2, values)}}}."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    tokens = list(liberty_tokens(text))
    cells = {}
    stack = []  # (group name, args, dict)
    position = 0
    templates = {}

    def current(kind):
        for name, args, data in reversed(stack):
            if name == kind:
                return args, data
        return None, None

    while position < len(tokens):
        tok = tokens[position]
        if tok == "}":
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            name, args, data = stack.pop()
            if name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                _, timing = current("timing")
                pin_args, pin = current("pin")
                if pin_args is None:
                    pin_args, pin = current("bus")
                if timing is not None and pin is not None:
                    template = templates.get(args[0] if args else "", {})
                    index_1 = data.get("index_1", template.get("index_1"))
                    index_2 = data.get("index_2", template.get("index_2"))
                    values = data.get("values")
                    if values is None or index_1 is None:
                        raise InputError(f"{path}: table {name} without values or index")
                    pin.setdefault("tables", {}).setdefault(name, (index_1, index_2, values))
            elif name in ("lu_table_template",):
                templates[args[0]] = data
            position += 1
            continue
        # attribute or group: NAME ( args ) { | NAME ( args ) ; | NAME : value ;
        name = tok
        if position + 1 >= len(tokens):
            break
        nxt = tokens[position + 1]
        if nxt == ":":
            value = tokens[position + 2]
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            if stack:
                stack[-1][2][name] = value.strip('"')
            continue
        if nxt == "(":
            close = tokens.index(")", position + 2)
            args = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                data = {}
                if name == "cell" and args:
                    cells[args[0]] = data
                    data["pins"] = {}
                elif name in ("pin", "bus") and args:
                    _, cell = current("cell")
                    if cell is not None:
                        for pin_name in args:
                            cell["pins"].setdefault(pin_name, data)
                stack.append((name, args, data))
                position += 1
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                if stack and name in ("index_1", "index_2", "values"):
                    rows = [[float(v) for v in a.replace(",", " ").split()] for a in args]
                    stack[-1][2][name] = rows[0] if name != "values" else rows
            continue
        position += 1
    if stack:
        raise InputError(f"{path}: unbalanced braces at the end")
    if not cells:
        raise InputError(f"{path}: no cell")
    return cells


def interpolate(table, slew, load):
    index_1, index_2, values = table
    if index_2 is None:
        return values[0][0] if len(values) == 1 else values[0][0]

    def bracket(index, x):
        if len(index) == 1:
            return 0, 0, 0.0
        k = 0
        while k < len(index) - 2 and x > index[k + 1]:
            k += 1
        t = (x - index[k]) / (index[k + 1] - index[k])
        return k, k + 1, t

    i0, i1, ti = bracket(index_1, slew)
    j0, j1, tj = bracket(index_2, load)
    v00, v01 = values[i0][j0], values[i0][j1]
    v10, v11 = values[i1][j0], values[i1][j1]
    return (v00 * (1 - ti) * (1 - tj) + v01 * (1 - ti) * tj + v10 * ti * (1 - tj) + v11 * ti * tj)


class Library:
    """The Liberty of one corner: the kit's cells and the macros."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            for name, cell in parse_liberty(path).items():
                self.cells.setdefault(name, cell)

    def pin(self, cell, pin):
        data = self.cells.get(cell)
        if data is None:
            raise InputError(f"no Liberty cell {cell}")
        pins = data["pins"]
        if pin in pins:
            return pins[pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        if base in pins:
            return pins[base]
        raise InputError(f"Liberty cell {cell} has no pin {pin}")

    def input_cap(self, cell, pin):
        """Input capacitance in pF."""
        data = self.pin(cell, pin)
        if "capacitance" not in data:
            raise InputError(f"Liberty pin {cell}/{pin} has no capacitance")
        return float(data["capacitance"])

    def hold_ohms(self, cell, pin):
        """Driver resistance in ohms: the delay slope over load, over ln 2, at the fastest input."""
        tables = self.pin(cell, pin).get("tables", {})
        slopes = []
        for kind in ("cell_rise", "cell_fall"):
            if kind not in tables:
                continue
            index_1, index_2, values = tables[kind]
            if not index_2 or len(index_2) < 2:
                continue
            slope = (values[0][1] - values[0][0]) / (index_2[1] - index_2[0])
            slopes.append(slope)
        if not slopes:
            raise InputError(f"Liberty pin {cell}/{pin} has no delay table over load")
        # ns/pF is kilo-ohm
        return max(slopes) / math.log(2) * 1000.0

    def ramp_ns(self, cell, pin, load_pf):
        """Fastest full ramp of an output into load_pf: its 20-80% transition over 0.6."""
        tables = self.pin(cell, pin).get("tables", {})
        ramps = []
        for kind in ("rise_transition", "fall_transition"):
            if kind in tables:
                index_1 = tables[kind][0]
                ramps.append(interpolate(tables[kind], index_1[0], load_pf))
        if not ramps:
            raise InputError(f"Liberty pin {cell}/{pin} has no transition table")
        return max(min(ramps), 1e-4) / 0.6


# ---------------------------------------------------------------- SPEF

class Net:
    __slots__ = ("name", "total", "ground", "couplings", "pins", "resistors", "driver")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.ground = 0.0
        self.couplings = defaultdict(float)  # other net -> capacitance
        self.pins = []  # (node, direction, cell or None)
        self.resistors = []
        self.driver = None


def parse_spef(path, scale=1.0):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    names = {}
    cap_unit = None
    res_unit = None
    nets = {}
    raw = []
    section = None
    net = None
    dnet = re.compile(r"^\*D_NET (\S+) ([0-9.eE+\-]+)$")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            cap_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()] * scale
            continue
        if line.startswith("*R_UNIT"):
            value, unit = line.split()[1:3]
            res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            continue
        if line == "*NAME_MAP":
            section = "names"
            continue
        if line == "*PORTS":
            section = "ports"
            continue
        match = dnet.match(line)
        if match:
            if cap_unit is None or res_unit is None:
                raise InputError(f"{path}:{number}: *D_NET before the units")
            name = names.get(match.group(1), match.group(1))
            net = Net(name, float(match.group(2)) * cap_unit)
            nets[name] = net
            section = "net"
            continue
        if line in ("*CONN", "*CAP", "*RES"):
            if net is None:
                raise InputError(f"{path}:{number}: {line} outside a net")
            section = line[1:].lower()
            continue
        if line == "*END":
            net = None
            section = None
            continue
        fields = line.split()
        if section == "names" and fields[0].startswith("*") and len(fields) == 2:
            names[fields[0]] = fields[1].replace("\\", "")
            continue
        if section == "ports" and len(fields) == 2 and fields[1] in ("I", "O", "B"):
            continue
        if section is None and fields[0].startswith("*") and not fields[0][1:2].isdigit():
            continue  # header keywords
        if section == "conn" and fields[0] in ("*P", "*I"):
            node = expand(fields[1], names)
            cell = None
            if "*D" in fields:
                cell = fields[fields.index("*D") + 1]
            net.pins.append((node, fields[2], cell, fields[0] == "*P"))
            continue
        if section == "cap" and len(fields) == 3:
            net.ground += float(fields[2]) * cap_unit
            continue
        if section == "cap" and len(fields) == 4:
            raw.append((net, expand(fields[2], names), float(fields[3]) * cap_unit))
            continue
        if section == "res" and len(fields) == 4:
            net.resistors.append((expand(fields[1], names), expand(fields[2], names),
                                  float(fields[3]) * res_unit))
            continue
        raise InputError(f"{path}:{number}: line not understood: {line[:80]}")
    if not nets:
        raise InputError(f"{path}: no net")
    # Couplings name the other net's node: a pin, a port or an inner node
    pin_net = {}
    for other in nets.values():
        for node, direction, cell, is_port in other.pins:
            pin_net[node] = other.name
    for victim, node, value in raw:
        other = pin_net.get(node)
        if other is None:
            other = node.rsplit(":", 1)[0]
            if other not in nets:
                raise InputError(f"{path}: net {victim.name} couples to {node}, which is on no net")
        if other == victim.name:
            victim.ground += value
        else:
            victim.couplings[other] += value
    return nets


def expand(node, names):
    """A SPEF node with its name mapped back: *12:4 to NAME:4, *12:X to INST:X."""
    if node.startswith("*"):
        head, _, tail = node.partition(":")
        base = names.get(head, head)
        return f"{base}:{tail}" if tail else base
    return node


# ---------------------------------------------------------------- DEF

def def_layers(path, wanted):
    """Routing layers of the wanted nets, from the NETS section of a DEF."""
    layers = {name: set() for name in wanted}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    in_nets = False
    current = None
    seen_nets = False
    layer = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)")
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                seen_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                continue
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in layers else None
            if current is not None:
                for match in layer.finditer(stripped):
                    layers[current].add(match.group(1))
    if not seen_nets:
        raise InputError(f"{path}: no NETS section")
    return layers


# ---------------------------------------------------------------- trees

def split_node(node):
    inst, _, pin = node.rpartition(":")
    return inst, pin


def passes(cell):
    for pattern, inputs in PASS_INPUTS:
        if pattern.match(cell):
            return inputs
    return None


def classify(nets, macro_pins):
    """Nets of the reset, scan enable and clock trees, traced back from their sinks."""
    driven_by = {}  # instance -> {input pin: net}
    output_net = {}  # instance -> net
    cells = {}
    for net in nets.values():
        for node, direction, cell, is_port in net.pins:
            if is_port:
                continue
            inst, pin = split_node(node)
            cells[inst] = cell
            if direction == "O":
                output_net[inst] = net.name
            else:
                driven_by.setdefault(inst, {})[pin] = net.name
    classes = defaultdict(set)
    for net in nets.values():
        for node, direction, cell, is_port in net.pins:
            if is_port or direction == "O":
                continue
            inst, pin = split_node(node)
            kind = None
            if pin in RESET_PINS or (cell, pin) in macro_pins.get("reset", set()):
                kind = "reset"
            elif pin in SCAN_ENABLE_PINS or (cell, pin) in macro_pins.get("scan_enable", set()):
                kind = "scan_enable"
            elif pin in CLOCK_PINS or (cell, pin) in macro_pins.get("clock", set()):
                kind = "clock"
            if kind and not DIODES.match(cell or ""):
                classes[net.name].add(kind)
    # Trace back through the cells that pass a tree on
    changed = True
    while changed:
        changed = False
        for name in list(classes):
            net = nets[name]
            for node, direction, cell, is_port in net.pins:
                if is_port or direction != "O":
                    continue
                inst, _ = split_node(node)
                inputs = passes(cell or "")
                if not inputs:
                    continue
                for pin in inputs:
                    upstream = driven_by.get(inst, {}).get(pin)
                    if upstream and not classes[name] <= classes.get(upstream, set()):
                        classes.setdefault(upstream, set())
                        classes[upstream] |= classes[name]
                        changed = True
    # Nets that a tie holds are no tree; they are counted apart
    tied = set()
    for name in list(classes):
        for node, direction, cell, is_port in nets[name].pins:
            if not is_port and direction == "O" and TIES.match(cell or ""):
                tied.add(name)
    for name in tied:
        del classes[name]
    return classes, len(tied)


# ---------------------------------------------------------------- noise

def wire_ohms(net, source):
    """Resistance from the driver's node to the farthest load pin."""
    graph = defaultdict(list)
    for a, b, ohms in net.resistors:
        graph[a].append((b, ohms))
        graph[b].append((a, ohms))
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        d, node = heapq.heappop(queue)
        if d > distance.get(node, math.inf):
            continue
        for other, ohms in graph[node]:
            if d + ohms < distance.get(other, math.inf):
                distance[other] = d + ohms
                heapq.heappush(queue, (d + ohms, other))
    loads = [node for node, direction, cell, is_port in net.pins
             if node != source and not DIODES.match(cell or "")]
    if not loads:
        return 0.0
    if net.resistors and any(node not in distance for node in loads):
        raise InputError(f"net {net.name}: a load is not joined to its driver in the SPEF")
    return max(distance.get(node, 0.0) for node in loads)


def driver_of(net, port_driver):
    """(node, cell, pin) of the net's driver; a port input is driven by the constraints' cell."""
    for node, direction, cell, is_port in net.pins:
        if is_port and direction == "I":
            return node, port_driver[0], port_driver[1], True
        if not is_port and direction == "O":
            inst, pin = split_node(node)
            return node, cell, pin, False
    return None


def pin_load(net, library):
    pf = 0.0
    for node, direction, cell, is_port in net.pins:
        if is_port or direction == "O":
            continue
        _, pin = split_node(node)
        pf += library.input_cap(cell, pin)
    return pf


def noise(net, nets, library, port_driver, port_ramp):
    """Noise figure of one net at one corner, with its parts."""
    found = driver_of(net, port_driver)
    if found is None:
        raise InputError(f"net {net.name} has no driver in the SPEF")
    node, cell, pin, from_port = found
    r_hold = library.hold_ohms(cell, pin)
    r_wire = wire_ohms(net, node)
    coupling = sum(net.couplings.values())
    total = net.total + pin_load(net, library)
    tau = (r_hold + r_wire) * total * 1e-12 * 1e9  # ns
    figure = 0.0
    parts = []
    for other, cc in net.couplings.items():
        if cc <= 0:
            continue
        aggressor = nets.get(other)
        if aggressor is None:
            raise InputError(f"net {net.name} couples to {other}, which the SPEF lacks")
        agg = driver_of(aggressor, port_driver)
        if agg is None:
            raise InputError(f"net {net.name} couples to {other}, which has no driver")
        if TIES.match(agg[1] or ""):
            continue  # a tie never switches
        if agg[3]:
            ramp = port_ramp
        else:
            ramp = library.ramp_ns(agg[1], agg[2], aggressor.total + pin_load(aggressor, library))
        share = (cc / total) * (tau / ramp) * (1.0 - math.exp(-ramp / tau)) if tau > 0 else cc / total
        figure += share
        parts.append((share, other, cc))
    parts.sort(reverse=True)
    return {
        "driver": f"{node.replace(':', '/')} ({cell})" if not from_port else f"{node} (port, {cell})",
        "total_ff": total * 1e3,
        "coupling_ff": coupling * 1e3,
        "r_hold": r_hold,
        "r_wire": r_wire,
        "tau_ps": tau * 1e3,
        "figure": figure,
        "aggressors": parts[:3],
    }


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--corner", nargs="+", action="append", metavar="SPEF LIBS [SCALE]", required=True,
                        help="a corner: a SPEF, a comma-separated list of Liberty files, and a factor on the "
                             "SPEF's capacitance (1 unless given)")
    parser.add_argument("--macro-pin", action="append", default=[], metavar="CLASS:CELL/PIN",
                        help="a pin of a macro or block that is a sink of a class (reset, scan_enable, clock)")
    parser.add_argument("--port-driver", default="sg13g2_buf_4/X",
                        help="cell and pin that drive the input ports, as the constraints give")
    parser.add_argument("--port-ramp-ns", type=float, default=0.031,
                        help="full ramp of a neighbour driven from a port, ns")
    parser.add_argument("--threshold", type=float, default=0.30)
    parser.add_argument("--listed", help="file of listed nets: NET, then its reason, one a line")
    parser.add_argument("--csv", help="write every net of the classes here")
    parser.add_argument("--show", type=int, default=15, help="rows to print, worst first")
    args = parser.parse_args()

    try:
        macro_pins = defaultdict(set)
        for item in args.macro_pin:
            kind, _, where = item.partition(":")
            cell, _, pin = where.partition("/")
            if kind not in ("reset", "scan_enable", "clock") or not cell or not pin:
                raise InputError(f"--macro-pin {item}: give CLASS:CELL/PIN")
            macro_pins[kind].add((cell, pin))
        port_driver = tuple(args.port_driver.split("/"))
        listed = {}
        if args.listed:
            try:
                for line in open(args.listed):
                    line = line.strip()
                    if line and not line.startswith("#"):
                        name, _, reason = line.partition(" ")
                        if not reason.strip():
                            raise InputError(f"{args.listed}: {name} has no reason")
                        listed[name] = reason.strip()
            except OSError as error:
                raise InputError(f"cannot read {args.listed}: {error}")

        results = {}
        classes = None
        for corner in args.corner:
            if len(corner) not in (2, 3):
                raise InputError(f"--corner {' '.join(corner)}: give SPEF LIBS [SCALE]")
            spef, libs = corner[:2]
            scale = float(corner[2]) if len(corner) == 3 else 1.0
            nets = parse_spef(spef, scale)
            library = Library(libs.split(","))
            if classes is None:
                classes, tied = classify(nets, macro_pins)
                if not any("reset" in c for c in classes.values()):
                    raise InputError(f"{spef}: no net of a reset tree found")
            for name, kinds in classes.items():
                if name not in nets:
                    raise InputError(f"{spef}: net {name} is missing")
                row = noise(nets[name], nets, library, port_driver, args.port_ramp_ns)
                row["corner"] = spef if scale == 1.0 else f"{spef}*{scale:g}"
                if name not in results or row["figure"] > results[name]["figure"]:
                    results[name] = row
        layers = def_layers(args.def_file, [n for n, r in results.items() if r["figure"] > args.threshold])
    except InputError as error:
        print(f"net_noise: cannot run: {error}", file=sys.stderr)
        return 2

    order = sorted(results, key=lambda n: -results[n]["figure"])
    over = [n for n in order if results[n]["figure"] > args.threshold]
    counts = defaultdict(int)
    for name in results:
        for kind in classes[name]:
            counts[kind] += 1
    print(f"net_noise: {args.level}: {len(results)} nets "
          f"({counts['reset']} reset, {counts['scan_enable']} scan enable, {counts['clock']} clock), "
          f"threshold {args.threshold:.2f} of the supply; {tied} nets that a tie holds are not judged")
    print(f"{'figure':>6} {'class':<12} {'total fF':>8} {'cc fF':>7} {'R ohm':>6} {'tau ps':>6}  net, driver, worst neighbour")
    for name in order[:args.show]:
        row = results[name]
        worst = row["aggressors"][0] if row["aggressors"] else (0, "-", 0)
        print(f"{row['figure']:6.3f} {','.join(sorted(classes[name])):<12} {row['total_ff']:8.1f} "
              f"{row['coupling_ff']:7.1f} {row['r_hold'] + row['r_wire']:6.0f} {row['tau_ps']:6.1f}  "
              f"{name}, {row['driver']}, {worst[1]} ({worst[2] * 1e3:.1f} fF)")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            out = csv.writer(handle)
            out.writerow(["net", "class", "figure", "total_ff", "coupling_ff", "r_hold_ohm", "r_wire_ohm",
                          "tau_ps", "driver", "corner", "neighbours"])
            for name in order:
                row = results[name]
                out.writerow([name, "+".join(sorted(classes[name])), f"{row['figure']:.4f}",
                              f"{row['total_ff']:.2f}", f"{row['coupling_ff']:.2f}", f"{row['r_hold']:.0f}",
                              f"{row['r_wire']:.0f}", f"{row['tau_ps']:.2f}", row["driver"], row["corner"],
                              "; ".join(f"{o} {c * 1e3:.2f} fF {s:.3f}" for s, o, c in row["aggressors"])])
    failed = 0
    for name in over:
        row = results[name]
        kinds = ",".join(sorted(classes[name]))
        where = " ".join(sorted(layers.get(name, ()))) or "no wires"
        if name in listed:
            print(f"net_noise: listed {name} ({kinds}) {row['figure']:.3f}, on {where}: {listed[name]}")
        else:
            print(f"net_noise: OVER {name} ({kinds}) {row['figure']:.3f}, on {where}")
            failed += 1
    print(f"net_noise: {args.level}: {len(over)} over {args.threshold:.2f}, {failed} not listed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
