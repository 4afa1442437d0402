#!/usr/bin/env python3
# Lockstep trace comparison

import argparse
import sys


def read_trace(path):
    """The trace's lines and whether it ends with its closing line."""
    with open(path) as trace:
        lines = trace.read().splitlines()
    closed = bool(lines) and lines[-1].startswith("end ")
    # Drop the closing line, or the last line of a run that stopped, which can be cut short
    return lines[:-1], closed


def cycle_of(line):
    word = line.split(" ", 1)[0]
    return word if word.isdigit() else "0"


def main():
    parser = argparse.ArgumentParser(description="Compare a reference trace with a design trace.")
    parser.add_argument("reference")
    parser.add_argument("design")
    args = parser.parse_args()

    traces = {}
    for side, path in (("reference", args.reference), ("design", args.design)):
        try:
            traces[side] = read_trace(path)
        except OSError as error:
            print(f"cannot compare: {error}")
            return 2
    expected, expected_closed = traces["reference"]
    found, found_closed = traces["design"]
    if not expected:
        print(f"cannot compare: {args.reference} holds no traced cycle")
        return 2
    if all(line.split(" ", 2)[1:2] == ["ports"] for line in expected):
        print(f"cannot compare: {args.reference} holds no macro access, so the samplers were not bound")
        return 2

    # Report the first line that differs, up to where the shorter trace ends
    for number, (left, right) in enumerate(zip(expected, found), start=1):
        if left != right:
            cycle = min(int(cycle_of(left)), int(cycle_of(right)))
            print(f"first difference at cycle {cycle}, line {number}")
            print(f"  reference: {left}")
            print(f"  design:    {right}")
            return 1

    # Then judge the ends
    common = min(len(expected), len(found))
    last = cycle_of(expected[common - 1]) if common else "0"
    for side, closed, path in (("reference", expected_closed, args.reference),
                               ("design", found_closed, args.design)):
        if not closed:
            print(f"cannot compare: the {side} run stopped after cycle {last} without closing {path},"
                  " with no difference before")
            return 2
    if len(expected) != len(found):
        longer = "reference" if len(expected) > len(found) else "design"
        print(f"first difference after cycle {last}: only the {longer} trace goes on")
        return 1
    print(f"{int(last) + 1} cycles, {len(expected)} lines the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
