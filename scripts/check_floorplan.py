#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import fnmatch
import glob
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of each level, from the specification's floorplan and test targets
TARGETS = {
    "rml_vote": {
        "aspect": 1.3,
        "start_utilization": 0.54,
        "port_edges": [("*", "S")],
        "top_layer": "TopMetal1",
        "supply_pin_layer": "TopMetal1",
        "halo_setting": "bank_halo",
        "max_channel_um": None,
    },
    "poulton_rml": {
        "aspect": 1.4,
        "start_utilization": None,
        "port_edges": [
            ("clk", "SW"), ("rst_n", "SW"),
            ("edge_*", "W"), ("mark_*", "E"),
            ("pclk", "N"), ("presetn", "N"), ("psel", "N"), ("penable", "N"), ("pwrite", "N"),
            ("paddr*", "N"), ("pwdata*", "N"), ("prdata*", "N"), ("pready", "N"), ("pslverr", "N"),
            ("test_mode", "S"), ("scan_*", "S"),
        ],
        "top_layer": "TopMetal2",
        "supply_pin_layer": None,
        "halo_setting": None,
        "max_channel_um": 60.0,
    },
}
ASPECT_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 0.02
CORNER_SHARE = 0.1
ROW_HEIGHT = 3.78
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_MASTERS = re.compile(r"^sg13g2_sdf")
BUFFER_MASTERS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER_MASTERS = re.compile(r"^sg13g2_inv_")


# A missed target listed under this key in signoff/pending is reported as open
PENDING_FILE = ROOT / "signoff" / "pending"
START_UTILIZATION_KEY = "partition_starting_utilization"


def pending_keys():
    """Keys of the rows in signoff/pending, or none when the file is absent."""
    if not PENDING_FILE.is_file():
        return set()
    return {line.split()[0] for line in PENDING_FILE.read_text().splitlines() if line.strip()}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.opened = 0
        self.pending = pending_keys()

    def item(self, ok, name, detail, key=None):
        if not ok and key in self.pending:
            print(f"check_floorplan: OPEN {name}: {detail} (listed in signoff/pending as {key})", flush=True)
            self.opened += 1
            return
        print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def settings(block):
    """The flow's settings of a level, as its setup.tcl sets them."""
    script = f"source {ROOT}/flow/{block}/setup.tcl\n" \
             "foreach name [lsort [info globals]] { if {![array exists ::$name]} { puts \"$name\\t[set ::$name]\" } }\n"
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in output.splitlines() if "\t" in line)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(section):
    return [part.strip() for part in re.split(r";\s*\n", section) if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = die
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            self.rows.append((float(x) / self.dbu, float(y) / self.dbu, int(count) * float(step) / self.dbu))

        self.components = {}
        for entry in statements(sections(text, "COMPONENTS")):
            words = entry.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
            self.components[unescape(words[1])] = {
                "master": words[2],
                "place": (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu, place.group(4), place.group(1)) if place else None,
                "halo": [float(v) / self.dbu for v in halo.groups()] if halo else None,
            }

        self.pins = {}
        for entry in statements(sections(text, "PINS")):
            words = entry.split()
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
            self.pins[unescape(words[1])] = {
                "layers": re.findall(r"\+ LAYER (\S+)", entry),
                "special": "+ SPECIAL" in entry,
                "place": (float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu) if place else None,
            }

        self.nets = {}
        self.net_of = {}
        self.wire_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", sections(text, "NETS")))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", sections(text, "SPECIALNETS")))
        for entry in statements(sections(text, "NETS")):
            name = unescape(entry.split()[1])
            terms = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
            self.nets[name] = terms
            for term in terms:
                self.net_of[term] = name


def on_edge(layout, point, wanted):
    """Whether a pin lies on the wanted edge, or for SW in the south-west corner."""
    x, y = point
    left, bottom, right, top = layout.die
    distances = {"W": x - left, "E": right - x, "S": y - bottom, "N": top - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        return False
    if wanted == "SW":
        return edge in "SW" and x - left < CORNER_SHARE * (right - left) and y - bottom < CORNER_SHARE * (top - bottom)
    return edge == wanted


def utilization(layout, sizes):
    if not layout.rows:
        return None
    xs = [x for x, _, _ in layout.rows] + [x + width for x, _, width in layout.rows]
    ys = sorted({y for _, y, _ in layout.rows})
    row_height = min((b - a for a, b in zip(ys, ys[1:])), default=0)
    core = (max(xs) - min(xs)) * (ys[-1] + row_height - ys[0])
    cells = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout.components.values()
                if c["master"] in sizes and sizes[c["master"]][2] in ("CORE", "BLOCK"))
    return cells / core


def overlap(box, other):
    """Whether two boxes share area, to the nearest nanometre."""
    a = [round(v, 3) for v in box]
    b = [round(v, 3) for v in other]
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(report, layout, sizes, macro_masters, halo_needed):
    macros = [(name, c) for name, c in layout.components.items() if c["master"] in macro_masters]
    if not macros:
        report.item(False, "macros", f"no instance of {' '.join(sorted(macro_masters))}")
        return
    for master in sorted({c["master"] for _, c in macros}):
        same = [(name, c) for name, c in macros if c["master"] == master]
        unplaced = [name for name, c in same if c["place"] is None or c["place"][3] == "PLACED"]
        report.item(not unplaced, f"macros {master} fixed", f"{len(same)} placed" if not unplaced else f"not fixed: {unplaced}")
        if unplaced:
            continue

        # Rows from north to south alternate R0 and MX, so that each pair faces its channel
        rows = sorted({c["place"][1] for _, c in same}, reverse=True)
        wrong = []
        for index, y in enumerate(rows):
            expected = "N" if index % 2 == 0 else "FS"
            wrong += [f"{name} {c['place'][2]}" for name, c in same if c["place"][1] == y and c["place"][2] != expected]
        report.item(not wrong, f"orientation {master}",
                    f"{len(rows)} rows alternate R0 and MX from the north" if not wrong else f"wrong: {wrong}")

        # Keep-outs
        short = [name for name, c in same if c["halo"] is None or min(c["halo"]) < (halo_needed or 1e-9)]
        report.item(not short, f"halos {master}",
                    f"every halo at least {halo_needed or 0} um" if not short else f"missing or short: {short}")

    # No standard cell inside a macro's halo
    boxes = []
    for name, c in macros:
        width, height, _ = sizes[c["master"]]
        if c["place"][2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom, right, top = c["halo"] or (0, 0, 0, 0)
        boxes.append((c["place"][0] - left, c["place"][1] - bottom, c["place"][0] + width + right, c["place"][1] + height + top))
    rows_inside = [f"{x:.2f} {y:.2f}" for x, y, width in layout.rows
                   if any(overlap((x, y, x + width, y + ROW_HEIGHT), b) for b in boxes)]
    report.item(not rows_inside, "keep-out rows", "no row under a macro or its halo" if not rows_inside
                else f"{len(rows_inside)} rows reach into halos, such as {rows_inside[:3]}")

    # No standard cell inside a halo, once the cells stand on their rows
    row_places = {round(y, 3) for _, y, _ in layout.rows}
    cells = [(name, c) for name, c in layout.components.items()
             if c["place"] and c["master"] in sizes and sizes[c["master"]][2] == "CORE"]
    if not all(round(c["place"][1], 3) in row_places for _, c in cells):
        print("check_floorplan: note: cells are not legalized yet, so only the rows are held to the halos")
        return
    intruders = []
    for name, c in cells:
        x, y = c["place"][:2]
        width, height, _ = sizes[c["master"]]
        if any(overlap((x, y, x + width, y + height), b) for b in boxes):
            intruders.append(name)
    report.item(not intruders, "keep-outs", "no cell inside a macro's halo" if not intruders
                else f"{len(intruders)} cells inside halos, such as {intruders[:3]}")


def check_pins(report, layout, rules, supply_layer):
    misplaced = []
    unplaced = []
    for name, pin in layout.pins.items():
        if pin["special"]:
            continue
        if pin["place"] is None:
            unplaced.append(name)
            continue
        wanted = next((edge for pattern, edge in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted and not on_edge(layout, pin["place"], wanted):
            misplaced.append(f"{name} at {pin['place'][0]:.1f} {pin['place'][1]:.1f}, wants {wanted}")
    report.item(not unplaced, "pins placed", f"{len(layout.pins)} pins" if not unplaced else f"unplaced: {unplaced[:5]}")
    report.item(not misplaced, "pin sides", "every port on its edge" if not misplaced
                else f"{len(misplaced)} off their edge, such as {misplaced[:3]}")
    if supply_layer:
        supplies = {name: pin["layers"] for name, pin in layout.pins.items() if pin["special"]}
        wrong = [name for name, layers in supplies.items() if set(layers) != {supply_layer}]
        report.item(supplies and not wrong, "supply pins", f"{' '.join(sorted(supplies))} on {supply_layer}"
                    if supplies and not wrong else f"wrong or missing: {wrong or 'no supply pin'}")


def check_layers(report, layout, config, top_layer):
    highest = LAYERS.index(top_layer)
    used = {layer for layer in layout.wire_layers | layout.special_layers if layer in LAYERS}
    used |= {layer for pin in layout.pins.values() for layer in pin["layers"]}
    above = sorted(layer for layer in used if LAYERS.index(layer) > highest)
    low, high = config.get("min_routing_layer"), config.get("max_routing_layer")
    settings_ok = low in LAYERS and high == top_layer and LAYERS.index(low) <= highest
    report.item(settings_ok, "routing layers", f"flow routes {low} to {high}, limit Metal1 to {top_layer}")
    report.item(not above, "layers used", f"nothing above {top_layer}" if not above else f"shapes on {above}")


def next_hop(layout, net, index, in_port, out_port, boxes):
    """The scan cell that a chain's net feeds, through buffers and inverter pairs that repair added."""
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        following = []
        for current, inversions in frontier:
            for inst, pin in layout.nets.get(current, []):
                master = layout.components.get(inst, {}).get("master", "")
                if inversions % 2 == 0 and pin == "SCD" and SCAN_MASTERS.match(master):
                    return inst, layout.net_of.get((inst, "Q"))
                if inversions % 2 == 0 and master in boxes and pin == f"{in_port}[{index}]":
                    return inst, layout.net_of.get((inst, f"{out_port}[{index}]"))
                if pin == "A" and (BUFFER_MASTERS.match(master) or INVERTER_MASTERS.match(master)):
                    output = layout.net_of.get((inst, "X" if BUFFER_MASTERS.match(master) else "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        following.append((output, inversions + bool(INVERTER_MASTERS.match(master))))
        frontier = following
    return None, None


def ends_at(layout, net, end):
    """Whether the net reaches the chain's end, through buffers and inverter pairs."""
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        following = []
        for current, inversions in frontier:
            if current == end and inversions % 2 == 0:
                return True
            for inst, pin in layout.nets.get(current, []):
                master = layout.components.get(inst, {}).get("master", "")
                if pin == "A" and (BUFFER_MASTERS.match(master) or INVERTER_MASTERS.match(master)):
                    output = layout.net_of.get((inst, "X" if BUFFER_MASTERS.match(master) else "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        following.append((output, inversions + bool(INVERTER_MASTERS.match(master))))
        frontier = following
    return False


def trace_chains(layout, count, in_port, out_port, boxes):
    """Follow each chain from its scan input to its scan output."""
    chains = []
    for index in range(count):
        net = layout.net_of.get(("PIN", f"{in_port}[{index}]"))
        end = layout.net_of.get(("PIN", f"{out_port}[{index}]"))
        order = []
        done = False
        while net and len(order) <= len(layout.components):
            if ends_at(layout, net, end):
                done = True
                break
            inst, net = next_hop(layout, net, index, in_port, out_port, boxes)
            if inst is None or inst in order:
                break
            order.append(inst)
        chains.append((order, done))
    return chains


def check_scan(report, layout, config, boxes):
    count = int(config.get("scan_chains", 0))
    flops = [name for name, c in layout.components.items() if SCAN_MASTERS.match(c["master"])]
    stitched = [name for name in flops if (name, "SCD") in layout.net_of]
    plain = [name for name, c in layout.components.items() if re.match(r"^sg13g2_dfr", c["master"])]
    report.item(flops and not plain, "scan flops", f"{len(flops)} scan flops, no plain flop" if flops and not plain
                else f"{len(flops)} scan flops and {len(plain)} plain flops, such as {plain[:3]}")
    if not stitched:
        print("check_floorplan: note: chains are not stitched yet, so they are not counted")
        return
    chains = trace_chains(layout, count, config["scan_in_port"], config["scan_out_port"], boxes)
    complete = [order for order, done in chains if done]
    report.item(len(complete) == count, "scan chains", f"{len(complete)} of {count} chains run from scan_in to scan_out")
    members = [inst for order in complete for inst in order if inst in flops]
    report.item(len(members) == len(set(members)) == len(flops), "scan coverage",
                f"{len(set(members))} of {len(flops)} scan flops on a chain, none twice")
    lengths = [len(order) for order in complete]
    if lengths:
        report.item(max(lengths) - min(lengths) <= 1, "scan balance", f"lengths {min(lengths)} to {max(lengths)}")
    pattern = config.get("sync_first_stages", "")
    bad_ends = [order[-1] for order in complete if order and pattern and fnmatch.fnmatchcase(order[-1], pattern)]
    report.item(not bad_ends, "scan ends", "no chain ends on a synchronizer's first stage" if not bad_ends else f"{bad_ends}")


def check_channels(report, layout, sizes, boxes, limit):
    blocks = [(c["place"][0], c["place"][1], c["master"]) for c in layout.components.values()
              if c["master"] in boxes and c["place"]]
    gaps = []
    for x, y, master in blocks:
        width, height, _ = sizes[master]
        east = [other for other in blocks if other[0] > x and abs(other[1] - y) < height]
        if east:
            # Round to 1 nm, since a gap of whole sites reads a hair over it in floats
            gaps.append(round(min(other[0] for other in east) - (x + width), 3))
    report.item(bool(gaps) and max(gaps) <= limit, "channels",
                f"widest channel between partitions {max(gaps):.2f} um, limit {limit}" if gaps else "no partitions side by side")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the starting utilization; "
                        "by default 2_1_floorplan.def beside the placed DEF")
    args = parser.parse_args()
    if args.floorplan is None:
        beside = Path(args.def_file).with_name("2_1_floorplan.def")
        args.floorplan = str(beside) if beside.is_file() else None
    target = TARGETS[args.block]
    report = Report()

    try:
        config = settings(args.block)
        abstracts = config.get("abstracts", "").split()
        macro_masters = set(config.get("macro_masters", "").split()) | set(abstracts)
        lefs = sorted(glob.glob(str(ROOT / "build/platform/lef/*.lef"))) + [str(ROOT / f"build/{name}/{name}.lef") for name in abstracts]
        sizes = read_lef_sizes(lefs)
        layout = Layout(args.def_file)
        start = Layout(args.floorplan) if args.floorplan else None
    except Exception as error:
        print(f"check_floorplan: FAIL cannot read the inputs: {error}")
        print("check_floorplan: 0 passed, 1 failed")
        return 1
    missing = sorted({c["master"] for c in layout.components.values()} - set(sizes))
    report.item(not missing, "masters", "every master has a LEF size" if not missing else f"unknown: {missing[:5]}")

    # Outline
    left, bottom, right, top = layout.die
    aspect = (top - bottom) / (right - left)
    report.item(abs(aspect / target["aspect"] - 1) <= ASPECT_TOLERANCE, "aspect",
                f"{right - left:.2f} x {top - bottom:.2f} um, {aspect:.4f}:1 against {target['aspect']}:1 within {ASPECT_TOLERANCE:.0%}")

    # Utilization at the start and as placed
    if target["start_utilization"] is not None:
        if start is None:
            report.item(False, "starting utilization", "needs --floorplan")
        else:
            value = utilization(start, sizes)
            report.item(value is not None and abs(value - target["start_utilization"]) <= UTILIZATION_TOLERANCE,
                        "starting utilization", f"{value:.1%} against {target['start_utilization']:.0%} within {UTILIZATION_TOLERANCE:.0%}",
                        START_UTILIZATION_KEY)
    value = utilization(layout, sizes)
    print(f"check_floorplan: note: utilization as placed {value:.1%}" if value else "check_floorplan: note: no rows")

    halo_needed = float(config[target["halo_setting"]]) if target["halo_setting"] in config else None
    check_macros(report, layout, sizes, macro_masters, halo_needed)
    check_pins(report, layout, target["port_edges"], target["supply_pin_layer"])
    check_layers(report, layout, config, target["top_layer"])
    check_scan(report, layout, config, set(abstracts))
    if target["max_channel_um"] is not None:
        check_channels(report, layout, sizes, set(abstracts), target["max_channel_um"])

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed, {report.opened} open")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
