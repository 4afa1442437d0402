#!/usr/bin/env python3
"""Scale the resistance and capacitance of a SPEF file.

The ECO stage of the top times its wires with this copy of the flow's
extraction at the slow corner, since sign-off's extraction gives the same nets
several times the flow's resistance (see the flow document, ECO stage).

    scale_spef.py --res R --cap C IN OUT

Every value of a *RES section is multiplied by R, and every capacitance (the
total of each *D_NET and the values of its *CAP section, to ground and
coupling) by C. A line that is not understood stops the script with exit 1.
"""

import argparse
import sys


def fail(text):
    print(f"scale_spef: {text}", file=sys.stderr)
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"line {where}: {text!r} is not a number")


def scale(lines, res, cap):
    section = None
    nets = 0
    for where, line in enumerate(lines, 1):
        words = line.split()
        if line.startswith("*D_NET"):
            if len(words) != 3:
                fail(f"line {where}: *D_NET needs a name and a total")
            nets += 1
            section = "net"
            yield f"*D_NET {words[1]} {number(words[2], where) * cap:.6g}\n"
            continue
        if line.startswith("*END"):
            section = None
            yield line
            continue
        if section is not None and line.startswith("*RES"):
            section = "res"
        elif section is not None and line.startswith("*CAP"):
            section = "cap"
        elif section is not None and line.startswith("*CONN"):
            section = "conn"
        elif section in ("res", "cap") and words and not words[0].isdigit():
            fail(f"line {where}: a value line must start with its index")
        elif section == "res" and words:
            if len(words) != 4:
                fail(f"line {where}: a resistor needs an index, two nodes and a value")
            yield f"{words[0]} {words[1]} {words[2]} {number(words[3], where) * res:.6g}\n"
            continue
        elif section == "cap" and words:
            if len(words) not in (3, 4):
                fail(f"line {where}: a capacitance needs an index, one or two nodes and a value")
            value = number(words[-1], where) * cap
            yield " ".join(words[:-1]) + f" {value:.6g}\n"
            continue
        yield line
    if nets == 0:
        fail("no *D_NET in the file")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--res", type=float, required=True)
    parser.add_argument("--cap", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    if args.res <= 0 or args.cap <= 0:
        fail("factors must be above 0")
    with open(args.source) as source:
        lines = source.readlines()
    with open(args.target, "w") as target:
        target.writelines(scale(lines, args.res, args.cap))
    print(f"scale_spef: {args.target} with resistance times {args.res} and capacitance times {args.cap}")


if __name__ == "__main__":
    main()
