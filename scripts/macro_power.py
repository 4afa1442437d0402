#!/usr/bin/env python3
"""Split each SRAM macro's workload power by what its Liberty charges for.

The Liberty gives each input pin an energy for a rising and a falling
transition, under a condition on the port's enables (when), and each clock
pin an energy per rising edge under a condition that names the access: read,
write, both, or none. The power check reads the pins' activity from the
workload, as a toggle rate and the share of time at 1 of each pin, and weighs
a condition by the product of its pins' shares, taken as independent.

This script computes the same sum from the same two inputs, sorts it into
the clock pin's access classes and the input pins' toggles by pin group and
port, and checks the sum against the power check's own figure for each macro
(instances.tsv of the check's power folder): a difference over --tolerance
ends with exit 1. Unreadable input, an unparsed condition, or a macro with no
activity ends with exit 2.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


class InputError(Exception):
    pass


def read(path, what):
    if not Path(path).is_file():
        raise InputError(f"missing {what} {path}")
    return Path(path).read_text(errors="replace")


# ---------------------------------------------------------------- Liberty

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[A-Za-z0-9_.\-+!\[\]:&|()~]+?(?=[\s{}();,:"]|$)|[{}();,:]')
    return pattern.findall(text)


def parse_cell(path, cell_name):
    """Internal power of each input pin of one cell: {pin: [(when, rise_pJ, fall_pJ)]}."""
    text = re.sub(r"/\*.*?\*/", " ", read(path, "Liberty file"), flags=re.S)
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell_name), text)
    if not start:
        raise InputError(f"{path}: no cell {cell_name}")
    # Walk the cell's groups by braces
    position = start.end()
    depth = 1
    stack = [("cell", cell_name)]
    group = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;|(\})|(\w+)\s*\(([^)]*)\)\s*;')
    pins = defaultdict(list)
    directions = {}
    current_power = None
    current_table = None
    while depth > 0:
        match = group.search(text, position)
        if not match:
            raise InputError(f"{path}: cell {cell_name} not closed")
        position = match.end()
        name, argument, key, value, close, attr, attr_args = match.groups()
        if close:
            kind, data = stack.pop()
            depth -= 1
            if kind == "internal_power" and data is not None:
                pin_name = pin_of(stack)
                if pin_name is not None:
                    pins[pin_name].append((data.get("when", "1"), data.get("rise_power", 0.0),
                                           data.get("fall_power", 0.0)))
                current_power = None
            elif kind in ("rise_power", "fall_power"):
                current_table = None
            continue
        if name:
            depth += 1
            argument = argument.strip().strip('"')
            if name == "internal_power":
                current_power = {}
                stack.append((name, current_power))
            elif name in ("rise_power", "fall_power") and current_power is not None:
                current_table = name
                stack.append((name, None))
            else:
                stack.append((name, argument))
            continue
        if key:
            value = value.strip().strip('"')
            if key == "when" and current_power is not None and current_table is None:
                current_power["when"] = value
            elif key == "direction":
                pin_name = pin_of(stack)
                if pin_name is not None:
                    directions[pin_name] = value
            continue
        if attr == "values" and current_table is not None and current_power is not None:
            numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", attr_args)]
            if len(numbers) != 1:
                raise InputError(f"{path}: {cell_name}: only scalar power tables are read")
            current_power[current_table] = numbers[0]
    return pins, directions


def pin_of(stack):
    """Name of the innermost pin group, a bus range kept as written."""
    for kind, data in reversed(stack):
        if kind == "pin":
            return data
        if kind == "bus":
            return data
    return None


def expand(pin):
    """A[7:0] -> A[0] .. A[7]; a single pin stays."""
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", pin)
    if not match:
        return [pin]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    if high < low:
        high, low = low, high
    return [f"{base}[{i}]" for i in range(low, high + 1)]


# ---------------------------------------------------------------- conditions

def probability(expression, share):
    """Probability of a condition over pins taken as independent."""
    tokens = re.findall(r"\w+(?:\[\d+\])?|[!&|()]", expression)
    if "".join(tokens).replace(" ", "") != re.sub(r"\s+", "", expression):
        raise InputError(f"cannot parse condition {expression!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Each function returns the probability and the pins used, to refuse a
    # repeated pin, which the independence product would count twice
    def parse_or():
        p, used = parse_and()
        while peek() == "|":
            take()
            q, more = parse_and()
            if used & more:
                raise InputError(f"condition {expression!r} repeats a pin")
            p = p + q - p * q
            used |= more
        return p, used

    def parse_and():
        p, used = parse_not()
        while peek() == "&":
            take()
            q, more = parse_not()
            if used & more:
                raise InputError(f"condition {expression!r} repeats a pin")
            p = p * q
            used |= more
        return p, used

    def parse_not():
        if peek() == "!":
            take()
            p, used = parse_not()
            return 1.0 - p, used
        if peek() == "(":
            take()
            p, used = parse_or()
            if take() != ")":
                raise InputError(f"unbalanced condition {expression!r}")
            return p, used
        name = take()
        if name is None or not re.match(r"^\w", name):
            raise InputError(f"cannot parse condition {expression!r}")
        if name == "1":
            return 1.0, set()
        if name not in share:
            raise InputError(f"condition {expression!r} names {name}, which has no activity")
        return share[name], {name}

    p, _ = parse_or()
    if position != len(tokens):
        raise InputError(f"cannot parse condition {expression!r}")
    return p


# ---------------------------------------------------------------- activity

def read_activity(path):
    """{hierarchical pin: (toggles per second, share at 1)} from the check's activity file."""
    activity = {}
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read(path, "activity file").splitlines():
        if not line.startswith("set "):
            continue
        match = line_pattern.match(line)
        if not match:
            raise InputError(f"{path}: cannot parse {line[:80]!r}")
        name = match.group(1).replace("\\", "")
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


def read_instances(path, cell):
    """{instance: internal power in W} for one cell from the check's instance table."""
    figures = {}
    for line in read(path, "instance table").splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}: cannot parse {line[:80]!r}")
        if fields[1] == cell:
            figures[fields[0]] = float(fields[2])
    return figures


# ---------------------------------------------------------------- split

def pin_group(pin):
    """Port and group of a pin: ('A', 'ADDR')."""
    match = re.match(r"^([AB])_(BIST_)?([A-Z]+)", pin)
    if not match:
        return ("-", pin)
    return (match.group(1), ("BIST_" if match.group(2) else "") + match.group(3))


def access_name(when, port):
    """Name of a clock pin condition by the access it describes."""
    has = lambda pin: re.search(r"(?<![!\w])%s_%s\b" % (port, pin), when) is not None
    men, wen, ren = has("MEN"), has("WEN"), has("REN")
    if men and wen and ren:
        return "read and write"
    if men and wen:
        return "write"
    if men and ren:
        return "read"
    if men:
        return "enabled, no access"
    return "not enabled"


def split(instance, pins, activity, clock_toggles):
    share = {}
    toggles = {}
    for pin in pins:
        for bit in expand(pin):
            key = f"{instance}.{bit}"
            if key not in activity:
                raise InputError(f"no activity for {key}")
            toggles[bit], share[bit] = activity[key]
    rows = defaultdict(float)
    for pin, groups in pins.items():
        port, group = pin_group(pin)
        for bit in expand(pin):
            rate = toggles[bit]
            for when, rise, fall in groups:
                p = probability(when, share)
                if rise == 0.0 and fall == 0.0:
                    continue
                # rising and falling transitions are half the toggles each
                watts = p * (rise + fall) * 1e-12 * rate / 2.0
                if group == "CLK":
                    rows[(port, "clock: " + access_name(when, port))] += watts
                else:
                    state = "enabled" if re.fullmatch(r"\s*%s_(BIST_)?MEN\s*" % port, when) else (
                        "not enabled" if re.fullmatch(r"\s*!%s_(BIST_)?MEN\s*" % port, when) else when)
                    rows[(port, f"{group} toggles, {state}")] += watts
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", required=True, help="the macro's typical Liberty file")
    parser.add_argument("--cell", required=True, help="the macro's cell name")
    parser.add_argument("--power", required=True, help="the power check's folder (instances.tsv)")
    parser.add_argument("--activity", required=True, help="the power check's activity file")
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest relative difference to the check")
    args = parser.parse_args()
    try:
        pins, directions = parse_cell(args.liberty, args.cell)
        pins = {pin: groups for pin, groups in pins.items()
                if directions.get(pin, directions.get(re.sub(r"\[.*$", "", pin))) == "input"}
        if not pins:
            raise InputError(f"{args.liberty}: {args.cell} has no input pin with internal power")
        activity = read_activity(args.activity)
        figures = read_instances(Path(args.power) / "instances.tsv", args.cell)
        if not figures:
            raise InputError(f"no instance of {args.cell} in the instance table")
    except InputError as error:
        print(f"macro_power: {error}", file=sys.stderr)
        return 2
    failed = 0
    total = defaultdict(float)
    for instance in sorted(figures):
        try:
            rows = split(instance, pins, activity, None)
        except InputError as error:
            print(f"macro_power: {instance}: {error}", file=sys.stderr)
            return 2
        ours = sum(rows.values())
        theirs = figures[instance]
        difference = abs(ours - theirs) / theirs if theirs else abs(ours)
        verdict = "matches" if difference <= args.tolerance else "DIFFERS"
        if difference > args.tolerance:
            failed += 1
        print(f"{instance}: {ours * 1e3:.4f} mW, power check {theirs * 1e3:.4f} mW, {verdict} ({difference:.2%})")
        for key in sorted(rows):
            total[key] += rows[key]
            if rows[key] >= 1e-6:
                print(f"  {key[0]} {key[1]:<42} {rows[key] * 1e3:8.4f} mW")
        # shares at 1 of the enables, which the conditions multiply
        enables = []
        for port in "AB":
            for pin in ("MEN", "WEN", "REN"):
                key = f"{instance}.{port}_{pin}"
                if key in activity:
                    enables.append(f"{port}_{pin} {activity[key][1]:.4f}")
        print("  shares at 1: " + ", ".join(enables))
    print(f"all {len(figures)} macros: {sum(total.values()) * 1e3:.3f} mW")
    for key in sorted(total):
        if total[key] >= 1e-6:
            print(f"  {key[0]} {key[1]:<42} {total[key] * 1e3:8.4f} mW")
    if failed:
        print(f"macro_power: {failed} macros differ from the power check by more than {args.tolerance:.1%}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
