#!/usr/bin/env python3
# Static IR drop across levels and DC current density

import argparse
import csv
import fnmatch
import glob
import math
import re
import sys
from collections import defaultdict
from functools import lru_cache
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "rml_vote"
TOP = "poulton_rml"

# Static drop of the partition and the top together, per rail
LIMIT_PCT = 3.0
SUPPLY_V = 1.2
BUCKET_UM = 50.0
TOLERANCE_UM = 0.005
VIA_REACH_UM = 10.0


class InputError(Exception):
    pass


def say(text):
    print(f"ir_em_check: {text}", flush=True)


# Technology LEF

def read_technology(path):
    """Layers in order with their type and DC limit, the LEF's fixed vias, and the current unit in mA."""
    if not Path(path).is_file():
        raise InputError(f"no technology LEF {path}")
    text = Path(path).read_text(errors="replace")
    unit = re.search(r"^\s*CURRENT\s+MILLIAMPS\s+(\S+)\s*;", text, re.M | re.I)
    milliamps = 1.0 / float(unit.group(1)) if unit else 1.0
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M | re.I)
        if not kind or kind.group(1).upper() not in ("ROUTING", "CUT"):
            continue
        limit = None
        rule = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+(.*?;(?:\s*TABLEENTRIES[^;]*;)?)", body, re.M | re.I | re.S)
        if rule:
            words = rule.group(1).replace(";", " ").split()
            if words[0].upper() in ("WIDTH", "CUTAREA"):
                split = [word.upper() for word in words].index("TABLEENTRIES")
                keys = [float(word) for word in words[1:split]]
                values = [float(word) * milliamps for word in words[split + 1:]]
                if len(keys) != len(values):
                    raise InputError(f"{path}: DCCURRENTDENSITY of {name} has {len(keys)} widths and {len(values)} entries")
                limit = (words[0].upper(), list(zip(keys, values)))
            else:
                limit = ("VALUE", float(words[0]) * milliamps)
        layers.append({"name": name, "type": kind.group(1).upper(), "limit": limit})
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
        vias[name] = lef_via_shapes(body)
    if not layers:
        raise InputError(f"{path} defines no routing or cut layer")
    return layers, vias


def lef_via_shapes(body):
    """{layer: [rect]} of a LEF via, in um."""
    shapes = defaultdict(list)
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line, re.I)
        if found:
            layer = found.group(1).rstrip(";").strip()
        for numbers in re.findall(r"RECT\s+(?:\S+\s+)?\(?\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)?\s*\(?\s*(-?[\d.]+)\s+(-?[\d.]+)", line, re.I):
            if layer:
                x1, y1, x2, y2 = (float(value) for value in numbers)
                shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return dict(shapes)


def limit_of(layer, width=None):
    """The layer's limit in mA/um (routing, at the given width) or in mA per cut."""
    kind = layer["limit"]
    if kind is None:
        return None
    if kind[0] == "VALUE":
        return kind[1]
    table = kind[1]
    chosen = table[0][1]
    for key, value in table:
        if width is not None and width >= key:
            chosen = value
    return chosen


# DEF of a level

@lru_cache(maxsize=2)
def def_sections(path, wanted):
    """The text of the wanted DEF sections, and the header lines, read in one pass."""
    found = defaultdict(list)
    header = []
    current = None
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if current is None:
                if words and words[0] in wanted:
                    current = words[0]
                    continue
                if words and words[0] in ("UNITS", "DESIGN", "DIEAREA"):
                    header.append(line)
            elif words[:2] == ["END", current]:
                current = None
            else:
                found[current].append(line)
    return header, {name: "".join(lines) for name, lines in found.items()}


def statements(text):
    return [part.strip() for part in re.split(r";\s*(?:\n|$)", text) if part.strip().startswith("-")]


def def_vias(text, dbu):
    """{name: {layer: [rect]}} of the DEF's own vias, generated ones included."""
    vias = {}
    for entry in statements(text):
        name = entry.split()[1]
        if "VIARULE" in entry:
            cut_size = [float(v) / dbu for v in re.search(r"\+\s*CUTSIZE\s+(\S+)\s+(\S+)", entry).groups()]
            spacing = [float(v) / dbu for v in re.search(r"\+\s*CUTSPACING\s+(\S+)\s+(\S+)", entry).groups()]
            bottom, cut, top = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry).groups()
            rows, columns = (int(v) for v in re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", entry).groups()) \
                if "ROWCOL" in entry else (1, 1)
            origin = [float(v) / dbu for v in re.search(r"\+\s*ORIGIN\s+(\S+)\s+(\S+)", entry).groups()] \
                if "ORIGIN" in entry else [0.0, 0.0]
            width = columns * cut_size[0] + (columns - 1) * spacing[0]
            height = rows * cut_size[1] + (rows - 1) * spacing[1]
            cuts = []
            for row in range(rows):
                for column in range(columns):
                    x = origin[0] - width / 2 + column * (cut_size[0] + spacing[0])
                    y = origin[1] - height / 2 + row * (cut_size[1] + spacing[1])
                    cuts.append((x, y, x + cut_size[0], y + cut_size[1]))
            vias[name] = {cut: cuts, bottom: [], top: []}
        else:
            body = re.sub(r"\+\s*(RECT|POLYGON)", r"\n\1", entry)
            shapes = defaultdict(list)
            for layer, numbers in re.findall(r"RECT\s+(\S+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", body):
                values = [float(v) / dbu for v in re.findall(r"-?\d+", numbers)]
                shapes[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                      max(values[0], values[2]), max(values[1], values[3])))
            vias[name] = dict(shapes)
    return vias


def lef_masters(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name, size, kind = words[1], None, "CORE"
                elif name and words[0] == "CLASS":
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    if size:
                        masters[name] = (*size, kind)
                    name = None
    return masters


def transform(rect, place, orient, size):
    """A master's rect in the layout, for the DEF orientations."""
    x1, y1, x2, y2 = rect
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((width - x, height - y))
        elif orient == "FN":
            corners.append((width - x, y))
        elif orient == "FS":
            corners.append((x, height - y))
        elif orient == "W":
            corners.append((height - y, x))
        elif orient == "E":
            corners.append((y, width - x))
        elif orient == "FW":
            corners.append((y, x))
        elif orient == "FE":
            corners.append((height - y, width - x))
        else:
            raise InputError(f"unknown orientation {orient}")
    xs = sorted(point[0] for point in corners)
    ys = sorted(point[1] for point in corners)
    return (place[0] + xs[0], place[1] + ys[0], place[0] + xs[1], place[1] + ys[1])


class Grid:
    """Wires and vias of one supply net, with a coarse index by place."""

    def __init__(self):
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        self.instances = defaultdict(list)

    @staticmethod
    def cells(rect):
        for bx in range(math.floor(rect[0] / BUCKET_UM), math.floor(rect[2] / BUCKET_UM) + 1):
            for by in range(math.floor(rect[1] / BUCKET_UM), math.floor(rect[3] / BUCKET_UM) + 1):
                yield bx, by

    def add_wire(self, layer, rect):
        for cell in self.cells(rect):
            self.wires[(layer, *cell)].append(rect)

    def add_instance(self, rect):
        for cell in self.cells(rect):
            self.instances[cell].append(rect)

    def in_instance(self, point):
        key = (math.floor(point[0] / BUCKET_UM), math.floor(point[1] / BUCKET_UM))
        return any(self.inside(point, rect) for rect in self.instances.get(key, []))

    def add_via(self, cut, rect, count):
        for cell in self.cells(rect):
            self.vias[(cut, *cell)].append((rect, count))

    @staticmethod
    def inside(point, rect):
        return rect[0] - TOLERANCE_UM <= point[0] <= rect[2] + TOLERANCE_UM \
            and rect[1] - TOLERANCE_UM <= point[1] <= rect[3] + TOLERANCE_UM

    def width_under(self, layer, start, end):
        """Widest cross-section of a wire that holds the whole segment, or None."""
        key = (layer, math.floor(start[0] / BUCKET_UM), math.floor(start[1] / BUCKET_UM))
        across = None
        horizontal = abs(end[1] - start[1]) <= abs(end[0] - start[0])
        for rect in self.wires.get(key, []):
            if self.inside(start, rect) and self.inside(end, rect):
                width = rect[3] - rect[1] if horizontal else rect[2] - rect[0]
                across = width if across is None else max(across, width)
        return across

    def cuts_near(self, cut, start, end, reach):
        """Cut count of the via nearest the box that the segment spans, within reach, or None."""
        box = (min(start[0], end[0]) - reach, min(start[1], end[1]) - reach,
               max(start[0], end[0]) + reach, max(start[1], end[1]) + reach)
        best = None
        for cell in self.cells(box):
            for rect, count in self.vias.get((cut, *cell), []):
                center = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
                distance = math.hypot(max(box[0] + reach - center[0], 0, center[0] - box[2] + reach),
                                      max(box[1] + reach - center[1], 0, center[1] - box[3] + reach))
                if distance <= reach and (best is None or distance < best[0]):
                    best = (distance, count)
        return None if best is None else best[1]

    def cuts_at(self, cut, point):
        """Cut count of the via nearest the point among those that hold it, or None."""
        key = (cut, math.floor(point[0] / BUCKET_UM), math.floor(point[1] / BUCKET_UM))
        best = None
        for rect, count in self.vias.get(key, []):
            if self.inside(point, rect):
                distance = math.dist(point, ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
                if best is None or distance < best[0]:
                    best = (distance, count)
        return None if best is None else best[1]


def read_grid(path, net, layers, lef_vias, masters):
    """The net's special wires, vias and pins, and the outlines of macros and blocks, from a DEF."""
    if not Path(path).is_file():
        raise InputError(f"no DEF {path}")
    header, parts = def_sections(str(path), frozenset({"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"}))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", "".join(header))
    if not units:
        raise InputError(f"{path} has no UNITS")
    dbu = float(units.group(1))
    vias = dict(lef_vias)
    vias.update(def_vias(parts.get("VIAS", ""), dbu))
    cut_layers = {layer["name"] for layer in layers if layer["type"] == "CUT"}
    routing = {layer["name"] for layer in layers if layer["type"] == "ROUTING"}
    grid = Grid()

    # Outlines of cells, macros and blocks, whose own pin shapes the solver adds to the grid
    for entry in statements(parts.get("COMPONENTS", "")):
        words = entry.split()
        master = masters.get(words[2])
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if master is None:
            raise InputError(f"{path}: no LEF size for {words[2]}")
        if place:
            origin = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)
            grid.add_instance(transform((0, 0, *master[:2]), origin, place.group(3), master[:2]))

    # Pins of the net, which the solver treats as wires
    for entry in statements(parts.get("PINS", "")):
        if not re.search(rf"\+\s*NET\s+{re.escape(net)}\b", entry):
            continue
        for port in re.split(r"\+\s*PORT\b", entry):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            origin = (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else (0.0, 0.0)
            for layer, numbers in re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+|\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)*"
                                             r"\s*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", port):
                x1, y1, x2, y2 = (int(v) / dbu for v in re.findall(r"-?\d+", numbers))
                rect = transform((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), origin,
                                 place.group(3) if place else "N", (0.0, 0.0))
                grid.add_wire(layer, rect)

    # Special wiring of the net
    body = next((entry for entry in statements(parts.get("SPECIALNETS", "")) if entry.split()[1] == net), None)
    if body is None:
        raise InputError(f"{path} has no special net {net}")
    wires = vias_placed = 0
    for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", body)[1:]:
        shape = re.search(r"\+\s*(RECT|POLYGON)\s+(\S+)\s+(.*)", piece)
        if shape:
            values = [int(v) / dbu for v in re.findall(r"-?\d+", shape.group(3))]
            grid.add_wire(shape.group(2), (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
            wires += 1
            continue
        words = piece.split()
        if len(words) < 2:
            continue
        layer, width = words[0], int(words[1]) / dbu
        tokens = re.findall(r"\bRECT\s*\([^)]*\)|\(\s*[^)]*\)|\bDO\s+\d+\s+BY\s+\d+\s+STEP\s+\d+\s+\d+|[A-Za-z_][\w.\[\]\\/$-]*",
                            piece.split(None, 2)[2])
        points = []
        last = None
        previous_via = None
        for token in tokens:
            if token.startswith("RECT") and last is not None:
                values = [int(v) / dbu for v in re.findall(r"-?\d+", token)]
                grid.add_wire(layer, (last[0] + min(values[0], values[2]), last[1] + min(values[1], values[3]),
                                      last[0] + max(values[0], values[2]), last[1] + max(values[1], values[3])))
                wires += 1
            elif token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0]) / dbu
                y = last[1] if values[1] == "*" else int(values[1]) / dbu
                last = (x, y)
                points.append(last)
            elif token.startswith("DO") and previous_via is not None:
                count_x, count_y, step_x, step_y = (int(v) for v in re.findall(r"\d+", token))
                name = previous_via
                for index_x in range(count_x):
                    for index_y in range(count_y):
                        at = (last[0] + index_x * step_x / dbu, last[1] + index_y * step_y / dbu)
                        vias_placed += place_via(grid, vias, name, at, cut_layers)
            elif token in vias and last is not None:
                previous_via = token
                vias_placed += place_via(grid, vias, token, last, cut_layers)
        if layer in routing and width > 0:
            for start, end in zip(points, points[1:]):
                half = width / 2
                grid.add_wire(layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                      max(start[0], end[0]) + half, max(start[1], end[1]) + half))
                wires += 1
    return grid, wires, vias_placed


def place_via(grid, vias, name, at, cut_layers):
    placed = 0
    for layer, rects in vias[name].items():
        if layer in cut_layers and rects:
            box = (min(r[0] for r in rects) + at[0], min(r[1] for r in rects) + at[1],
                   max(r[2] for r in rects) + at[0], max(r[3] for r in rects) + at[1])
            grid.add_via(layer, box, len(rects))
            placed += 1
    return placed


# Solver output of a level

def rails(run):
    """{net: (voltage file, current file)} of a sign-off run's IR folder."""
    folder = Path(run) / "ir"
    found = {}
    for path in sorted(folder.glob("*.voltage.csv")):
        net = path.name[:-len(".voltage.csv")]
        found[net] = (path, folder / f"{net}.current.csv")
    if not found:
        raise InputError(f"no voltage file in {folder}; run the sign-off's ir check first")
    return found


def read_voltages(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = {"Instance", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            raise InputError(f"{path} has no column {', '.join(sorted(missing))}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row["Instance"].replace("\\", ""), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise InputError(f"{path}:{number}: unreadable voltage {row.get('Voltage')!r}") from None
    if not rows:
        raise InputError(f"{path} holds no voltage")
    return rows


def drops(rows, supply):
    """Drop in volts at each row, and whether the net is a ground."""
    ground = sorted(value for _, value in rows)[len(rows) // 2] < supply / 2
    return [(name, value if ground else supply - value) for name, value in rows], ground


def current_density(level, net, current_file, grid, layers):
    """Worst share of the DC limit over the net's segments and vias, and the offending items."""
    order = [layer["name"] for layer in layers]
    by_name = {layer["name"]: layer for layer in layers}
    if not Path(current_file).is_file():
        raise InputError(f"no current file {current_file}")
    worst = (0.0, "no current")
    failing = []
    unmatched = []
    in_blocks = judged = 0
    with open(current_file, newline="") as stream:
        reader = csv.reader(stream)
        head = next(reader, None)
        if not head or len(head) < 7 or not head[0].strip().lower().startswith("node0"):
            raise InputError(f"{current_file}: unexpected header {head}")
        for number, row in enumerate(reader, start=2):
            try:
                bottom, x0, y0, top, x1, y1, amps = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
            except (IndexError, ValueError):
                raise InputError(f"{current_file}:{number}: unreadable row {row}") from None
            milliamps = abs(amps) * 1e3
            if milliamps == 0.0:
                continue
            start, end = (x0, y0), (x1, y1)
            if bottom == top:
                across = grid.width_under(bottom, start, end)
                if across is None:
                    if grid.in_instance(start) or grid.in_instance(end):
                        in_blocks += 1
                        continue
                    unmatched.append(f"{bottom} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                    continue
                limit = limit_of(by_name[bottom], across)
                if limit is None:
                    raise InputError(f"the technology LEF gives {bottom} no DCCURRENTDENSITY")
                share = milliamps / across / limit
                text = f"{bottom} at ({x0:g}, {y0:g}), {milliamps:.3g} mA in {across:g} um, limit {limit:g} mA/um"
            else:
                if bottom not in order or top not in order or abs(order.index(top) - order.index(bottom)) != 2:
                    raise InputError(f"{current_file}:{number}: {bottom} and {top} are not neighbours across one cut layer")
                cut = order[(order.index(bottom) + order.index(top)) // 2]
                # The solver joins a via to the nearest node of each layer, so the via can lie at
                # either end or only near the segment, where the straps are far apart.
                cuts = grid.cuts_at(cut, end) or grid.cuts_at(cut, start) or grid.cuts_near(cut, start, end, VIA_REACH_UM)
                if cuts is None:
                    if grid.in_instance(start):
                        in_blocks += 1
                        continue
                    unmatched.append(f"{cut} at ({x0:g}, {y0:g})")
                    continue
                limit = limit_of(by_name[cut])
                if limit is None:
                    raise InputError(f"the technology LEF gives {cut} no DCCURRENTDENSITY")
                share = milliamps / cuts / limit
                text = f"{cut} at ({x0:g}, {y0:g}), {milliamps:.3g} mA in {cuts} cuts, limit {limit:g} mA a cut"
            judged += 1
            if share > worst[0]:
                worst = (share, text)
            if share > 1.0:
                failing.append(text)
    say(f"{level} {net}: {judged} segments and vias judged, {in_blocks} inside cells, macros and blocks left to their own views")
    return worst, failing, unmatched


def main():
    parser = argparse.ArgumentParser(description="Add up the static IR drop of the partition and the top on each rail, "
                                                 "and hold every supply segment and via to the DC current limits.")
    parser.add_argument("--partition-run", default=str(ROOT / f"build/signoff/{PARTITION}"), help="the partition's sign-off folder")
    parser.add_argument("--top-run", default=str(ROOT / f"build/signoff/{TOP}"), help="the top's sign-off folder")
    parser.add_argument("--tech-lef", default=str(ROOT / "build/platform/lef/sg13g2_tech.lef"))
    parser.add_argument("--lef", nargs="*", help="LEF files of cells, macros and blocks (default: the platform's and the partition's abstract)")
    parser.add_argument("--supply", type=float, default=SUPPLY_V, help="supply of the power corner in volts")
    parser.add_argument("--instances", default="u_vote*", help="pattern of the partition's instances in the top")
    args = parser.parse_args()

    try:
        layers, lef_vias = read_technology(args.tech_lef)
        limits = ", ".join(f"{layer['name']} {limit_of(layer):g}" for layer in layers if layer["limit"])
        say(f"DC limits from {args.tech_lef} (mA/um on metal, mA a cut on vias): {limits}")
        lefs = args.lef if args.lef is not None else \
            sorted(glob.glob(str(ROOT / "build/platform/lef/*.lef"))) + [str(ROOT / f"build/{PARTITION}/{PARTITION}.lef")]
        missing = [path for path in lefs if not Path(path).is_file()]
        if missing:
            raise InputError(f"no LEF {missing[0]}")
        masters = lef_masters(lefs)

        levels = {PARTITION: args.partition_run, TOP: args.top_run}
        found = {level: rails(run) for level, run in levels.items()}
        nets = sorted(set(found[PARTITION]) | set(found[TOP]))
        say(f"rails {' '.join(nets)}; partition {args.partition_run}, top {args.top_run}")

        failures = unjudged = 0
        worst_drop = worst_share = 0.0
        for net in nets:
            # Drop of each level, and at the partitions' pins in the top
            own = {}
            at_partitions = None
            for level, files in found.items():
                if net not in files:
                    continue
                values, ground = drops(read_voltages(files[net][0]), args.supply)
                own[level] = max(values, key=lambda entry: entry[1])
                if level == TOP:
                    pins = [drop for name, drop in values if fnmatch.fnmatchcase(name, args.instances)]
                    at_partitions = max(pins) if pins else None
                say(f"{level} {net}: worst drop {1e3 * own[level][1]:.2f} mV at {own[level][0]}"
                    f" ({'ground' if ground else 'power'} rail)")
            inner = own.get(PARTITION, ("", 0.0))[1]
            if TOP in own and at_partitions is None and PARTITION in own:
                say(f"{TOP} {net}: no row for {args.instances}, so the top's worst drop is added to the partition's")
                at_partitions = own[TOP][1]
            total = max(own.get(TOP, ("", 0.0))[1], (at_partitions or 0.0) + inner)
            percent = 100 * total / args.supply
            ok = percent <= LIMIT_PCT
            failures += not ok
            worst_drop = max(worst_drop, percent)
            say(f"{'PASS' if ok else 'FAIL'} ir {net}: {percent:.2f}% ({1e3 * total:.2f} mV) over both levels, "
                f"limit {LIMIT_PCT:g}% of {args.supply:g} V")

            # Current density of each level's segments and vias
            for level, files in found.items():
                if net not in files:
                    continue
                grid, wires, vias = read_grid(Path(levels[level]) / "layout/final.def", net, layers, lef_vias, masters)
                say(f"{level} {net}: {wires} wires and {vias} via layers read")
                (share, text), failing, unmatched = current_density(level, net, files[net][1], grid, layers)
                if unmatched:
                    unjudged += len(unmatched)
                    say(f"FAIL em {level} {net}: {len(unmatched)} carrying segments lie on no wire of the DEF, "
                        f"such as {'; '.join(unmatched[:3])}")
                    continue
                ok = not failing
                failures += not ok
                worst_share = max(worst_share, share)
                say(f"{'PASS' if ok else 'FAIL'} em {level} {net}: worst {100 * share:.1f}% of its limit ({text})"
                    + (f", {len(failing)} over" if failing else ""))
                for item in failing[:5]:
                    say(f"  over: {item}")
    except (InputError, OSError) as error:
        say(f"FAIL cannot run: {error}")
        return 2

    summary = f"worst rail {worst_drop:.2f}% of {LIMIT_PCT:g}%, worst DC current {100 * worst_share:.1f}% of its limit"
    if unjudged:
        say(f"FAIL cannot run: {unjudged} carrying segments lie on no wire, so their density is unknown; {summary}")
        return 2
    say(f"{'PASS' if not failures else 'FAIL'} {summary}" + (f", {failures} misses" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
