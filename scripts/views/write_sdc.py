#!/usr/bin/env python3
"""Stand-alone SDC of one level and mode"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
SCRIPT_DIR = Path(__file__).resolve().parent
BUDGET_LINE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)")


def fail(message, status=1):
    print(f"write_sdc: FAIL {message}")
    sys.exit(status)


def measure(args, corner, measure_sdc, clocks, work):
    arrivals = work / f"{args.mode}_{corner}.arrivals"
    log = work / f"{args.mode}_{corner}.measure.log"
    environment = dict(os.environ, LEVEL=args.level, CORNER=corner, VIEWS_DIR=args.views,
                       PLATFORM_DIR=args.platform, MEASURE_SDC=str(measure_sdc),
                       CLOCKS=" ".join(clocks), ARRIVALS=str(arrivals))
    command = args.timer.split() + [str(SCRIPT_DIR / "measure_arrival.tcl")]
    with open(log, "w") as output:
        status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    faults = re.findall(r"^(?:Error|Warning).*$", text, re.M)
    if status or faults or not arrivals.exists():
        print(text[-3000:])
        fail(f"the timer could not measure {args.level} {args.mode} at {corner} (see {log})", 2)
    for line in re.findall(r"^views: .*$", text, re.M):
        print(line)
    table = {}
    for line in arrivals.read_text().splitlines():
        clock, pin, value = line.split()
        table.setdefault(clock, {})[pin] = float(value)
    return corner, table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--platform", default="build/platform")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--timer", default="sta -no_init -no_splash -exit")
    args = parser.parse_args()

    source_sdc = Path(args.constraints) / f"{args.level}_{args.mode}.sdc"
    if not source_sdc.exists():
        fail(f"cannot run: {source_sdc} is missing", 2)
    lines = source_sdc.read_text().splitlines()
    work = Path(args.views) / args.level / "work"
    work.mkdir(parents=True, exist_ok=True)
    print(f"write_sdc: {args.level} {args.mode} from {source_sdc}")

    # Find the budgets that count from the mean clock arrival
    budgets = {}
    for line in lines:
        match = BUDGET_LINE.match(line)
        if match:
            budgets[match.group(1)] = match.group(2)
    clocks = sorted(set(budgets.values()))

    # Measure the registers' arrival at each corner, one timer session each
    measure_lines = []
    for line in lines:
        match = BUDGET_LINE.match(line)
        if SOURCE_LINE.match(line):
            continue
        if match:
            line = f"set {match.group(1)} [list -clock {match.group(2)}]"
        measure_lines.append(line)
    measure_sdc = work / f"{args.mode}.measure.sdc"
    measure_sdc.write_text("\n".join(measure_lines) + "\n")
    arrivals = {}
    if clocks:
        with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
            for corner, table in pool.map(lambda c: measure(args, c, measure_sdc, clocks, work), CORNERS):
                arrivals[corner] = table

    # Take the register nearest the mean arrival at every corner as reference
    references = {}
    notes = []
    for clock in clocks:
        means = {corner: sum(arrivals[corner][clock].values()) / len(arrivals[corner][clock]) for corner in CORNERS}
        common = set.intersection(*(set(arrivals[corner][clock]) for corner in CORNERS))
        ranked = sorted((max(abs(arrivals[corner][clock][pin] - means[corner]) for corner in CORNERS), pin)
                        for pin in common)
        gap, pin = ranked[0]
        references[clock] = pin
        print(f"write_sdc: {clock} counts from {pin}, within {gap * 1000:.0f} ps of the mean at every corner")
        notes.append(f"# {clock}: {len(common)} registers, reference {pin}")
        for corner in CORNERS:
            notes.append(f"#   {corner:4s}  mean arrival {means[corner]:.3f} ns, reference {arrivals[corner][clock][pin]:.3f} ns")

    # Write the file with the budgets against the reference registers
    output = []
    for number, line in enumerate(lines):
        if SOURCE_LINE.match(line):
            output.append("# The budgets below count from the clock's arrival at one register of the")
            output.append("# routed netlist, the one nearest the mean arrival of all registers at every")
            output.append("# corner, so that they follow the clock tree at each corner without a script.")
            output.extend(notes)
            output.append("set_propagated_clock [all_clocks]")
            continue
        if BUDGET_LINE.match(line):
            continue
        for variable, clock in budgets.items():
            line = line.replace("{*}$" + variable, f"-clock {clock} -reference_pin [get_pins {{{references[clock]}}}]")
            if re.search(r"\$" + variable + r"\b", line):
                fail(f"{source_sdc} line {number + 1} uses ${variable} other than as options", 2)
        output.append(line)
    text = "\n".join(output) + "\n"
    if re.search(r"^\s*source\b|at_mean_arrival", text, re.M):
        fail(f"{source_sdc} still sources a file or calls a procedure that the views do not carry")
    target = Path(args.views) / args.level / f"{args.level}_{args.mode}.sdc"
    target.write_text(text)
    print(f"write_sdc: wrote {target}")


if __name__ == "__main__":
    main()
