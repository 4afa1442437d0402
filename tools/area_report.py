#!/usr/bin/env python3
"""Area breakdown of one level by unit and by cell class.

Reads the log, the netlist and the word-level design that
tools/area_breakdown.tcl writes, and the slow Liberty for the cell areas.
Writes a CSV of unit x class areas and a reStructuredText record of the
same tables. Every line of the cell report must parse, and every unit named
must be found, or the script fails.

Usage: area_report.py --dir DIR --design NAME --lib LIB --units U1,U2,.. --out FILE.rst
"""

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

# Cell classes, by the library cell's name
CLASSES = [
    ("macros", None),
    ("flip-flops with reset", None),
    ("flip-flops without reset", None),
    ("clock gates", re.compile(r"^sg13g2_(s?lgcp)_\d+$")),
    ("multiplexers (a22oi, a221oi, mux)", re.compile(r"^sg13g2_(a22oi|a221oi|mux2|mux4)_\d+$")),
    ("xor and xnor (adders, comparators)", re.compile(r"^sg13g2_(xor2|xnor2|xor3|xnor3)_\d+$")),
    ("buffers", re.compile(r"^sg13g2_buf_\d+$")),
    ("inverters", re.compile(r"^sg13g2_inv_\d+$")),
    ("ties", re.compile(r"^sg13g2_tie(hi|lo)$")),
    ("other logic", re.compile(r"^sg13g2_")),
]
FLOP = re.compile(r"^sg13g2_(dfrbp|dfrbpq)_\d+$")
SCAN_FLOP = "sg13g2_sdfrbpq_1"

# Word-level operators, by the word-level cell's type
OPERATORS = {
    "add": "adders", "sub": "adders", "neg": "adders", "mul": "multipliers",
    "eq": "comparators", "ne": "comparators", "lt": "comparators", "le": "comparators",
    "gt": "comparators", "ge": "comparators",
    "mux": "multiplexers", "pmux": "multiplexers", "shiftx": "multiplexers",
}


class InputError(Exception):
    pass


def liberty_areas(path):
    areas = {}
    text = Path(path).read_text(errors="replace")
    for match in re.finditer(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\s*area\s*:\s*([\d.eE+-]+)', text):
        areas[match.group(1)] = float(match.group(2))
    if not areas:
        raise InputError(f"{path}: no cell areas")
    return areas


def module_reports(log):
    """Cells of each module block of the cell report: {module: [(count, area, cell)]}."""
    lines = Path(log).read_text(errors="replace").splitlines()
    try:
        start = lines.index("area: cell usage by module")
    except ValueError:
        raise InputError(f"{log}: no cell report")
    modules = {}
    current = None
    for number, line in enumerate(lines[start + 1:], start + 2):
        text = line.strip()
        head = re.match(r"^=== (.+) ===$", text)
        if head:
            current = None if head.group(1) == "design hierarchy" else head.group(1)
            if current is not None:
                modules[current] = []
            continue
        if current is None or not text:
            continue
        if text.startswith("Chip area") or text.startswith("of which") or " - " in f" {text} ":
            continue
        if re.match(r"^\d+\s+[\d.]+\s+cells$", text):
            continue
        cell = re.match(r"^(\d+)\s+([\d.]+)\s+(\S+)$", text)
        if cell:
            modules[current].append((int(cell.group(1)), float(cell.group(2)), cell.group(3)))
            continue
        if text.startswith("Note:") or text.startswith("area: wrote"):
            current = None
            continue
        raise InputError(f"{log}:{number}: line not parsed: {text}")
    if not modules:
        raise InputError(f"{log}: cell report is empty")
    return modules


def flop_kinds(netlist):
    """Count of flops with and without reset in each module of the netlist."""
    kinds = collections.defaultdict(collections.Counter)
    module = None
    for line in Path(netlist).read_text(errors="replace").splitlines():
        head = re.match(r"^\s*module\s+\\?(\S+?)\s*\(", line)
        if head:
            module = head.group(1)
            continue
        inst = re.match(r"^\s*(sg13g2_dfrbpq?_\d+)\s+(\S+)", line)
        if inst and module:
            name = inst.group(2)
            reset = re.search(r"\$_(SDFF|DFFE|DFF|ALDFF)\w*_(PN|NN|PP|NP)[01]", name)
            plain = re.search(r"\$_(DFFE|DFF)_(P|N)(P|N)?_", name)
            if reset:
                kinds[module]["reset"] += 1
            elif plain:
                kinds[module]["plain"] += 1
            else:
                raise InputError(f"{netlist}: flop {name} has no register kind in its name")
    return kinds


def unit_of_module(module, units):
    base = module.split("$")[0]
    return base if base in units else None


def word_operators(words, units_by_prefix):
    """Bits of adders, comparators and multiplexers by unit, from the word-level design."""
    text = Path(words).read_text(errors="replace")
    found = collections.defaultdict(collections.Counter)
    pattern = re.compile(r"\\\$(\w+)\s+#\((.*?)\)\s+\S+\s+\((.*?)\);", re.S)
    for match in pattern.finditer(text):
        kind, params, pins = match.groups()
        if kind not in OPERATORS:
            continue
        values = dict(re.findall(r"\.(\w+)\(32'd(\d+)\)", params))
        if OPERATORS[kind] == "comparators":
            width = int(values.get("A_WIDTH", 0))
        elif kind in ("mux", "pmux"):
            width = int(values.get("WIDTH", 0))
        else:
            width = int(values.get("Y_WIDTH", 0))
        names = " ".join(re.findall(r"\.(?:Y|A|B|S)\(([^()]*)\)", pins))
        unit = "not attributed"
        for prefix, name in units_by_prefix:
            if prefix in names:
                unit = name
                break
        found[unit][OPERATORS[kind]] += width
    if not found:
        raise InputError(f"{words}: no word-level operators")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--units", required=True, help="module=instance prefix, comma separated")
    parser.add_argument("--label", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.dir)
    areas = liberty_areas(args.lib)
    unit_specs = [item.split("=") for item in args.units.split(",")]
    units = [spec[0] for spec in unit_specs]
    modules = module_reports(folder / "area.log")
    kinds = flop_kinds(folder / f"{args.design}.v")

    table = collections.defaultdict(collections.Counter)
    counts = collections.defaultdict(collections.Counter)
    flops = collections.Counter()
    for module, cells in modules.items():
        unit = unit_of_module(module, units) or ("rest" if module.split("$")[0] == args.design else None)
        if unit is None:
            raise InputError(f"module {module} is neither a named unit nor the level")
        for count, area, cell in cells:
            if cell.startswith("sg13g2_") and cell not in areas:
                raise InputError(f"cell {cell} of {module} has no area in {args.lib}")
            if FLOP.match(cell):
                continue
            if not cell.startswith("sg13g2_"):
                name = "macros"
            else:
                name = next(label for label, rule in CLASSES if rule is not None and rule.match(cell))
            table[unit][name] += area
            counts[unit][name] += count
        flop_cells = [(count, area) for count, area, cell in cells if FLOP.match(cell)]
        flop_total = sum(count for count, _ in flop_cells)
        flop_area = sum(area for _, area in flop_cells)
        kind = kinds.get(module, collections.Counter())
        if kind["reset"] + kind["plain"] != flop_total:
            raise InputError(f"module {module}: {flop_total} flops in the report, "
                             f"{kind['reset'] + kind['plain']} in the netlist")
        if flop_total:
            per = flop_area / flop_total
            table[unit]["flip-flops with reset"] += kind["reset"] * per
            table[unit]["flip-flops without reset"] += kind["plain"] * per
            counts[unit]["flip-flops with reset"] += kind["reset"]
            counts[unit]["flip-flops without reset"] += kind["plain"]
            flops[unit] += flop_total
    for unit in units:
        if unit not in table:
            raise InputError(f"unit {unit} not found in the cell report")

    prefixes = [(f"{spec[1]}", spec[0]) for spec in unit_specs if len(spec) > 1]
    operators = word_operators(folder / "words.v", prefixes)

    order = units + ["rest"]
    names = [label for label, _ in CLASSES]
    std = {unit: sum(area for name, area in table[unit].items() if name != "macros") for unit in order}
    std_total = sum(std.values())
    macro_total = sum(table[unit]["macros"] for unit in order)
    scan_extra = areas[SCAN_FLOP] - areas["sg13g2_dfrbpq_1"]

    with open(Path(args.out).with_suffix(".csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["unit"] + names + ["standard cells", "cells"])
        for unit in order:
            writer.writerow([unit] + [f"{table[unit][name]:.1f}" for name in names]
                            + [f"{std[unit]:.1f}", sum(counts[unit].values())])

    def row(cells, widths):
        return "  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                         for i, (cell, width) in enumerate(zip(cells, widths)))

    def grid(header, rows):
        widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        return [rule, row(header, widths), rule] + [row(r, widths) for r in rows] + [rule]

    lines = [f"Generated by tools/area_report.py from the breakdown synthesis (make area) {args.label}".rstrip(), ""]
    lines.append(f"Standard cells {std_total:,.0f} um2 beside {macro_total:,.0f} um2 of macros.")
    lines.append("")
    header = ["unit", "cells", "std cells um2", "share", "flops", "flop um2"]
    rows = []
    for unit in order:
        flop_area = table[unit]["flip-flops with reset"] + table[unit]["flip-flops without reset"]
        rows.append([unit, f"{sum(counts[unit].values()) - counts[unit]['macros']:,}", f"{std[unit]:,.0f}",
                     f"{100 * std[unit] / std_total:.1f}%", f"{flops[unit]:,}", f"{flop_area:,.0f}"])
    rows.append(["all", f"{sum(sum(c.values()) - c['macros'] for c in counts.values()):,}", f"{std_total:,.0f}",
                 "100.0%", f"{sum(flops.values()):,}",
                 f"{sum(table[u]['flip-flops with reset'] + table[u]['flip-flops without reset'] for u in order):,.0f}"])
    lines += grid(header, rows) + [""]

    header = ["class (um2)"] + order + ["all", "share"]
    rows = []
    for name in names[1:]:
        total = sum(table[unit][name] for unit in order)
        rows.append([name] + [f"{table[unit][name]:,.0f}" for unit in order]
                    + [f"{total:,.0f}", f"{100 * total / std_total:.1f}%"])
    total_flops = sum(flops.values())
    rows.append([f"scan, added later ({SCAN_FLOP})"] + [f"{flops[unit] * scan_extra:,.0f}" for unit in order]
                + [f"{total_flops * scan_extra:,.0f}", "-"])
    lines += grid(header, rows) + [""]

    header = ["operator bits"] + order + ["not attributed"]
    rows = []
    for name in ["adders", "multipliers", "comparators", "multiplexers"]:
        rows.append([name] + [f"{operators[unit][name]:,}" for unit in order] + [f"{operators['not attributed'][name]:,}"])
    lines += grid(header, rows)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"area_report: {error}", file=sys.stderr)
        sys.exit(1)
