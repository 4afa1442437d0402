#!/usr/bin/env python3
"""Which layers an ECO changed: two DEFs of one level compared layer by layer.

Prints, for each routing and cut layer, how many nets have other wiring on it
in the second DEF than in the first, and how many components were added,
removed, resized or placed elsewhere (fill counted apart). A file that can't
be read, or a DEF without a COMPONENTS or NETS section, stops it with exit 2.
"""

import argparse
import re
import sys
from collections import defaultdict

SEGMENT = re.compile(r"\b(ROUTED|NEW|FIXED|COVER)\s+(\w+)(.*?)(?=\bNEW\b|;|$)")


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"def_layer_diff: cannot read {path}: {error}")
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section or not nets_section:
        fail(f"def_layer_diff: {path} lacks its COMPONENTS or NETS section")
    for item in section.group(1).split(";"):
        fields = item.split()
        if len(fields) >= 3 and fields[0] == "-":
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", item)
            components[fields[1]] = (fields[2], place.groups() if place else None)
    wiring = defaultdict(lambda: defaultdict(list))
    for item in nets_section.group(1).split("\n    - ")[1:]:
        name = item.split()[0]
        for line in item.splitlines():
            line = line.strip()
            match = re.match(r"(?:\+ )?(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(.*)", line)
            if match:
                layer, rest = match.groups()
                wiring[name][layer].append(rest)
                via = re.search(r"\)\s+(\w+)\s*$", rest)
                if via and not via.group(1).startswith("RECT"):
                    wiring[name]["via " + via.group(1)].append(rest)
    return components, wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before_cells, before_wires = read_def(args.before)
    after_cells, after_wires = read_def(args.after)

    counts = defaultdict(int)
    for name in set(before_cells) | set(after_cells):
        fill = (before_cells.get(name) or after_cells.get(name))[0].startswith("sg13g2_fill")
        kind = "fill " if fill else ""
        if name not in before_cells:
            counts[kind + "added"] += 1
        elif name not in after_cells:
            counts[kind + "removed"] += 1
        else:
            if before_cells[name][0] != after_cells[name][0]:
                counts[kind + "resized"] += 1
            if before_cells[name][1] != after_cells[name][1]:
                counts[kind + "placed elsewhere"] += 1
    print("def_layer_diff: components: " + ", ".join(
        f"{counts[k]} {k}" for k in ("added", "removed", "resized", "placed elsewhere",
                                     "fill added", "fill removed", "fill placed elsewhere")))

    layers = defaultdict(int)
    changed = 0
    for name in set(before_wires) | set(after_wires):
        b = before_wires.get(name, {})
        a = after_wires.get(name, {})
        any_layer = False
        for layer in set(b) | set(a):
            if sorted(b.get(layer, [])) != sorted(a.get(layer, [])):
                layers[layer] += 1
                any_layer = True
        changed += any_layer
    print(f"def_layer_diff: {changed} nets with other wiring")
    for layer in sorted(layers):
        print(f"def_layer_diff:   {layer:<12} {layers[layer]} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
