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


def check_reads_taken(lines):
    """Each bank's macro reads, two cycles on, against the cycles whose select takes the macro's word.

    A read whose operation a reset ends before its select is left out."""
    reads = {}
    taken = {}
    resets = {}
    banks = set()
    for line in lines:
        parts = line.split(" ")
        if len(parts) == 4 and parts[2] == "port_a_read" and parts[1].endswith(".u_sram.u_lockstep"):
            bank = parts[1][: -len(".u_sram.u_lockstep")]
            reads.setdefault(bank, set()).add(int(parts[0]) + 2)
        elif len(parts) == 3 and parts[2] == "macro_word" and parts[1].endswith(".u_lockstep_bank"):
            bank = parts[1][: -len(".u_lockstep_bank")]
            taken.setdefault(bank, set()).add(int(parts[0]))
        elif len(parts) == 3 and parts[2] == "bank" and parts[1].endswith(".u_lockstep_bank"):
            banks.add(parts[1][: -len(".u_lockstep_bank")])
        elif len(parts) == 3 and parts[2] == "reset" and parts[1].endswith(".u_lockstep_bank"):
            bank = parts[1][: -len(".u_lockstep_bank")]
            resets.setdefault(bank, set()).add(int(parts[0]))
    if not banks:
        return "cannot compare: the design trace names no bank, so the bank samplers were not bound"
    for bank in sorted(set(reads) | set(taken)):
        # a reset in the two cycles after a read ends its operation before the select
        cut = {cycle for cycle in reads.get(bank, set())
               if resets.get(bank, set()) & {cycle - 2, cycle - 1, cycle}}
        extra = sorted(reads.get(bank, set()) - taken.get(bank, set()) - cut)
        missing = sorted(taken.get(bank, set()) - reads.get(bank, set()))
        if extra:
            return f"{bank} reads a word at cycle {extra[0] - 2} that its select does not take ({len(extra)} reads)"
        if missing:
            return f"{bank} takes the macro's word at cycle {missing[0]} without a read ({len(missing)} selects)"
    return ""


def main():
    parser = argparse.ArgumentParser(description="Compare a reference trace with a design trace.")
    parser.add_argument("reference")
    parser.add_argument("design")
    parser.add_argument("--reads-may-drop", action="store_true",
                        help="let the design leave out a read of a two-port macro that the reference makes")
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

    # Leave out the reference's reads that the design does not make, where allowed
    # A read that the design skips must be one whose word was not needed, and
    # every write is still compared, so a needed read left out shows as a wrong word.
    dropped = 0
    if args.reads_may_drop:
        kept = []
        design_lines = set(found)
        for line in expected:
            parts = line.split(" ")
            if len(parts) == 4 and parts[2] == "port_a_read" and line not in design_lines:
                dropped += 1
                continue
            kept.append(line)
        expected = kept

    # Report the first line that differs, up to where the shorter trace ends
    for number, (left, right) in enumerate(zip(expected, found), start=1):
        if left != right:
            cycle = min(int(cycle_of(left)), int(cycle_of(right)))
            print(f"first difference at cycle {cycle}, line {number}")
            print(f"  reference: {left}")
            print(f"  design:    {right}")
            return 1

    # A design that skips reads must read exactly the words that its select stage takes
    if args.reads_may_drop:
        problem = check_reads_taken(found)
        if problem:
            print(problem)
            return 2 if problem.startswith("cannot compare") else 1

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
    skipped = f", {dropped} reference reads not made" if args.reads_may_drop else ""
    print(f"{int(last) + 1} cycles, {len(expected)} lines the same{skipped}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
