#!/usr/bin/env python3
"""Net-by-net comparison of two SPEF files"""

import argparse
import re
import statistics
import sys


def fail(message):
    print(f"spef_compare: FAIL {message}")
    sys.exit(1)


def read_spef(path):
    """Return units and, by net name, total resistance, ground and coupling capacitance"""
    names = {}
    nets = {}
    units = {"C": 1.0, "R": 1.0}
    section = None
    net = None
    scale = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                units[line[1]] = float(value) * scale[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                if line.startswith("*") and not line.startswith("*D_NET") and " " in line:
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if line.strip() and not line.startswith("*D_NET"):
                    section = None
            if line.startswith("*D_NET"):
                _, name, total = line.split()
                name = names.get(name, name).replace("\\", "")
                net = nets[name] = {"total": float(total) * units["C"], "ground": 0.0, "coupling": 0.0,
                                    "res": 0.0, "res_count": 0}
                section = None
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                net = None
                continue
            if net is None or section not in ("cap", "res"):
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "cap":
                if len(fields) == 3:
                    net["ground"] += float(fields[2]) * units["C"]
                elif len(fields) == 4:
                    net["coupling"] += float(fields[3]) * units["C"]
            else:
                if len(fields) == 4:
                    net["res"] += float(fields[3]) * units["R"]
                    net["res_count"] += 1
    if not nets:
        fail(f"{path} holds no net")
    return nets


def percentiles(values):
    values = sorted(values)
    pick = lambda fraction: values[min(len(values) - 1, int(fraction * len(values)))]
    return pick(0.1), statistics.median(values), pick(0.9)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="SPEF taken as 1.0, for example sign-off's")
    parser.add_argument("other", help="SPEF compared with it, for example the flow's")
    parser.add_argument("--min-res", type=float, default=1.0, help="ohms; lighter nets are left out of the resistance ratio")
    parser.add_argument("--worst", type=int, default=5, help="nets listed with the largest resistance gap")
    args = parser.parse_args()

    print(f"spef_compare: reading {args.reference}")
    reference = read_spef(args.reference)
    print(f"spef_compare: reading {args.other}")
    other = read_spef(args.other)
    common = sorted(set(reference) & set(other))
    print(f"spef_compare: {len(reference)} and {len(other)} nets, {len(common)} in both")
    if len(common) < 0.9 * min(len(reference), len(other)):
        fail("fewer than 90% of the nets match by name")

    print(f"{'figure':<28}{'p10':>10}{'median':>10}{'p90':>10}{'sum ratio':>12}")
    for figure in ("res", "ground", "coupling", "total"):
        pairs = [(reference[name][figure], other[name][figure]) for name in common]
        if figure == "res":
            pairs = [(a, b) for a, b in pairs if a >= args.min_res]
        ratios = [b / a for a, b in pairs if a > 0]
        if not ratios:
            fail(f"no net has a {figure} figure to compare")
        low, middle, high = percentiles(ratios)
        total = sum(b for _, b in pairs) / sum(a for a, _ in pairs)
        print(f"{figure + ' (other / reference)':<28}{low:>10.3f}{middle:>10.3f}{high:>10.3f}{total:>12.3f}")

    gaps = sorted(common, key=lambda name: abs(other[name]["res"] - reference[name]["res"]), reverse=True)
    print("nets with the largest resistance gap (ohm, reference then other, resistor count):")
    for name in gaps[:args.worst]:
        print(f"  {name}: {reference[name]['res']:.1f} {other[name]['res']:.1f} ({reference[name]['res_count']})")


if __name__ == "__main__":
    main()
