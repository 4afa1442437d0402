#!/usr/bin/env python3
"""Stand-alone SDC of one level and mode"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import grades as speed_grades

CORNERS = ("slow", "typ", "fast")
SCRIPT_DIR = Path(__file__).resolve().parent
BUDGET_LINE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)")
ENV_READ = speed_grades.ENV_READ
ENV_SETTING = re.compile(r"^\s*set\s+(\w+)\s+\$::env\((\w+)\)\s*$")
TCL_VARIABLE = re.compile(r"\$(\w+)\b")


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


def with_values(lines, values, label):
    """Source lines with each environment read written in as its value"""
    output = []
    settings = {}
    for line in lines:
        names = ENV_READ.findall(line)
        if names and not line.lstrip().startswith("#"):
            # Drop the comment that sends the reader to the environment
            above = len(output)
            while above and output[above - 1].lstrip().startswith("#"):
                above -= 1
            for index in range(above, len(output)):
                if any(name in output[index] for name in names):
                    del output[index:]
                    break
            output.append(f"# {label}")

            # Write a variable set from the environment into every line that uses it
            setting = ENV_SETTING.match(line)
            if setting:
                settings[setting.group(1)] = values[setting.group(2)]
                continue
            line = ENV_READ.sub(lambda match: values[match.group(1)], line)
        if settings and not line.lstrip().startswith("#"):
            line = TCL_VARIABLE.sub(lambda match: settings.get(match.group(1), match.group(0)), line)
        output.append(line)
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--platform", default="build/platform")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--configs", default="signoff")
    parser.add_argument("--grades", required=True, help="speed grades in MHz, the base grade first")
    parser.add_argument("--timer", default="sta -no_init -no_splash -exit")
    args = parser.parse_args()

    # Find the files of the mode and the values that sign-off gives each grade
    try:
        source_sdc, files = speed_grades.view_files(args.level, args.mode, args.grades.split(),
                                                    args.configs, args.constraints)
    except speed_grades.GradeError as error:
        fail(str(error), 2)
    lines = source_sdc.read_text().splitlines()
    work = Path(args.views) / args.level / "work"
    work.mkdir(parents=True, exist_ok=True)
    print(f"write_sdc: {args.level} {args.mode} from {source_sdc}")
    for name, covered, values in files:
        given = ", ".join(f"{variable} = {value}" for variable, value in values.items()) or "no variable"
        print(f"write_sdc: {name} for {' and '.join(covered)} MHz, {given}")

    # Find the budgets that count from the mean clock arrival
    budgets = {}
    for line in lines:
        match = BUDGET_LINE.match(line)
        if match:
            budgets[match.group(1)] = match.group(2)
    clocks = sorted(set(budgets.values()))

    # Measure the registers' arrival at each corner, one timer session each
    # The arrivals do not depend on the period, so the first grade's values serve.
    measure_lines = []
    for line in with_values(lines, files[0][2], "measure"):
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

    # Write the budgets against the reference registers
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

    # Write the values of each grade into a file of its own
    for name, covered, values in files:
        text = "\n".join(with_values(output, values, f"{' and '.join(covered)} MHz grade")) + "\n"
        if re.search(r"^\s*source\b|at_mean_arrival", text, re.M):
            fail(f"{source_sdc} still sources a file or calls a procedure that the views do not carry")
        if "::env(" in text or re.search(r"\$env\(", text):
            fail(f"{name} still reads the environment")
        target = Path(args.views) / args.level / name
        target.write_text(text)
        print(f"write_sdc: wrote {target}")


if __name__ == "__main__":
    main()
