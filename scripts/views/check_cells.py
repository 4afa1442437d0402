#!/usr/bin/env python3
"""Netlist cells against GDS cells"""

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as kdb

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message, status=1):
    print(f"check_cells: FAIL {message}")
    sys.exit(status)


def netlist_cells(path, top):
    counts = collections.Counter()
    inside = False
    for line in path.read_text().splitlines():
        if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
            inside = True
            continue
        if inside and re.match(r"^\s*endmodule\b", line):
            break
        match = INSTANCE.match(line) if inside else None
        if match and match.group(1) not in KEYWORDS:
            counts[match.group(1)] += 1
    return counts


def supply_only_masters(lefs):
    masters = set()
    for lef in lefs:
        text = lef.read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            uses = [use or "SIGNAL" for use in
                    (re.search(r"\bUSE\s+(\w+)", pin).group(1) if re.search(r"\bUSE\s+(\w+)", pin) else ""
                     for pin in re.findall(r"^\s*PIN\s+\S+(.*?)^\s*END\s+\S+", body, re.M | re.S))]
            if uses and all(use in ("POWER", "GROUND") for use in uses):
                masters.add(name)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--lef", action="append", type=Path, default=[])
    args = parser.parse_args()
    for path in [args.netlist, args.gds] + args.lef:
        if not path.exists():
            fail(f"cannot run: {path} is missing", 2)

    # Count the instances of each master in the netlist
    netlist = netlist_cells(args.netlist, args.level)
    if not netlist:
        fail(f"cannot run: {args.netlist} holds no instance in module {args.level}", 2)
    print(f"check_cells: {args.netlist}: {sum(netlist.values())} instances of {len(netlist)} masters")

    # Count the instances under the GDS top cell
    layout = kdb.Layout()
    layout.read(str(args.gds))
    top = layout.cell(args.level)
    if top is None:
        fail(f"{args.gds} has no cell {args.level}")
    layout_counts = collections.Counter()
    for instance in top.each_inst():
        layout_counts[instance.cell.name] += instance.size()
    print(f"check_cells: {args.gds}: {sum(layout_counts.values())} instances of {len(layout_counts)} cells under {args.level}")

    # Compare master by master
    masters = set()
    for lef in args.lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read_text(), re.M))
    fill = supply_only_masters(args.lef)
    faults = []
    for name, count in sorted(netlist.items()):
        if layout_counts[name] != count:
            faults.append(f"{name}: {count} in the netlist, {layout_counts[name]} in the GDS")
    physical = collections.Counter()
    other = collections.Counter()
    for name, count in sorted(layout_counts.items()):
        if name in netlist:
            continue
        if name in fill:
            physical[name] += count
        elif name in masters:
            faults.append(f"{name}: {count} in the GDS, none in the netlist")
        else:
            other[name] += count
    print(f"check_cells: {sum(physical.values())} fill instances ({', '.join(sorted(physical))}) and"
          f" {sum(other.values())} via and other non-cell instances are in the GDS alone")
    for fault in faults[:20]:
        print(f"check_cells: {fault}")
    if faults:
        fail(f"{len(faults)} masters differ between {args.netlist.name} and {args.gds.name}")
    print(f"check_cells: PASS {sum(netlist.values())} instances of {len(netlist)} masters match the GDS")


if __name__ == "__main__":
    main()
