#!/usr/bin/env python3
# Flop count of a netlist's hierarchy

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "specify", "endspecify", "always", "initial", "function", "task"}
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")


def read_modules(paths):
    """{module: Counter of the masters that it instantiates}."""
    modules = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(errors="replace"), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            used = Counter()
            for statement in body.split(";"):
                found = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", statement, re.S)
                if found and found.group(1) not in KEYWORDS:
                    used[found.group(1)] += 1
            modules[name] = used
    return modules


def count(modules, name, seen=()):
    """Scan and plain flops under a module, its submodules counted once for each instance."""
    if name in seen:
        raise ValueError(f"module {name} instantiates itself")
    scan = plain = 0
    for master, number in modules[name].items():
        if master in modules:
            inner_scan, inner_plain = count(modules, master, seen + (name,))
            scan += number * inner_scan
            plain += number * inner_plain
        elif SCAN_FLOP.match(master):
            scan += number
        elif FLOP.match(master):
            plain += number
    return scan, plain


def main():
    parser = argparse.ArgumentParser(description="Count the flops under a netlist's top module.")
    parser.add_argument("--top", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    try:
        modules = read_modules(args.netlists)
        if args.top not in modules:
            raise ValueError(f"no module {args.top} in {' '.join(args.netlists)}")
        scan, plain = count(modules, args.top)
    except (OSError, ValueError) as error:
        print(f"FLOPS error {error}")
        return 2
    print(f"FLOPS {scan} {plain}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
