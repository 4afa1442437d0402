#!/usr/bin/env python3
"""Tables of the noise ECO's record: each net over the threshold before the ECO.

Reads the noise check's CSV of a level before and after the ECO, the CSV of
the ECO's last metal round, the ECO's log (the router's estimate and the
cell changes) and the report of the paths through the treated nets, and
prints an RST table of every net that was over the threshold before or is
over it after. Any missing input or unread line stops it with exit 2.
"""

import argparse
import csv
import re
import sys


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def read_csv(path):
    try:
        with open(path) as handle:
            return {row["net"]: row for row in csv.DictReader(handle)}
    except (OSError, KeyError) as error:
        fail(f"noise_record: cannot read {path}: {error}")


def table(headers, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(headers, widths)), rule]
    for row in rows:
        lines.append(" ".join(str(x).ljust(w) for x, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join("   " + line for line in lines)


def source(row):
    corner = row["corner"]
    if "noise/" in corner:
        return "router, " + ("slow" if corner.endswith("1.12") else "fast")
    return "sign-off, " + ("slow" if "slow" in corner else "fast")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--metal", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--paths", required=True)
    parser.add_argument("--threshold", type=float, default=0.30)
    args = parser.parse_args()

    before = read_csv(args.before)
    metal = read_csv(args.metal)
    after = read_csv(args.after)
    try:
        log = open(args.log).read()
        paths_text = open(args.paths).read()
    except OSError as error:
        fail(f"noise_record: cannot read: {error}")

    router = re.search(r"^noise: router's estimate before: (\d+) (\S+) ([0-9.]+)$", log, re.M)
    router_net = (router.group(2), router.group(3)) if router else None
    cells = {}
    for match in re.finditer(r"^noise: (\S+) (sg13g2_\w+) -> (sg13g2_\w+) \((\S+), [0-9.]+\), (.*)$", log, re.M):
        inst, old, new, net, how = match.groups()
        first = cells.get(net, (old,))[0]
        size = lambda cell: re.sub(r"^sg13g2_", "", cell)
        how = "moved " + how.split("of ")[-1] if how.startswith("a move") else "in place"
        cells[net] = (first, f"{size(first)} to {size(new)}, {how}")
    paths = {}
    for line in paths_text.splitlines():
        fields = line.split()
        if "late, slow" in line:
            continue
        if len(fields) == 7 and fields[0] == "noise_paths:" and fields[1] == fields[4]:
            paths[fields[1]] = (fields[2], fields[3], fields[5], fields[6])
        elif line.strip():
            fail(f"noise_record: {args.paths}: line not understood: {line}")

    names = [n for n in before if float(before[n]["figure"]) > args.threshold]
    if router_net and router_net[0] not in names:
        names.append(router_net[0])
    names += [n for n in after if float(after[n]["figure"]) > args.threshold and n not in names]

    rows = []
    for name in names:
        b = before.get(name)
        a = after.get(name)
        if b is None or a is None:
            fail(f"noise_record: {name} is missing from a CSV")
        m = metal.get(name)
        estimate = router_net[1] if router_net and router_net[0] == name else (
            "not flagged" if "reset" in b["class"] else "none")
        cure = cells.get(name, (None, "metal only"))[1]
        slack = paths.get(name, ("-", "-", "-", "-"))
        rows.append([
            name, b["class"].replace("scan_enable", "scan en"),
            f"{float(b['figure']):.3f} ({source(b)})", f"{float(b['coupling_ff']):.1f}/{float(b['total_ff']):.0f}",
            estimate, f"{float(m['figure']):.3f}" if m else "-", cure,
            f"{float(a['figure']):.3f} ({source(a)})", f"{float(a['coupling_ff']):.1f}/{float(a['total_ff']):.0f}",
            f"{slack[0]}/{slack[2]}", f"{slack[1]}/{slack[3]}",
        ])
    headers = ["net", "class", "before", "Cc/Ct fF", "router", "metal", "cell change", "after", "Cc/Ct fF",
               "late ns", "early ns"]
    print(table(headers, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
