#!/usr/bin/env python3
"""Speed grades of the hand-off views"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

ENV_READ = re.compile(r"\$::env\((\w+)\)")
CLOCK_LINE = re.compile(r"^\s*create_clock\s+-name\s+clk\s+-period\s+(\S+)", re.M)
SETTING = re.compile(r"^\s*set\s+(\w+)\s+(\S+)\s*$", re.M)


class GradeError(Exception):
    pass


def configuration(level, grade, base, configs):
    # The base grade's configuration carries the level's own name
    name = level if grade == base else f"{level}_{grade}"
    path = Path(configs) / f"{name}.toml"
    if not path.exists():
        raise GradeError(f"cannot run: {path} is missing, so grade {grade} has no sign-off configuration")
    with open(path, "rb") as handle:
        return name, tomllib.load(handle)


def grade_period(name, grade, period):
    # Hold the period within a picosecond of the grade's frequency
    try:
        period = float(period)
    except ValueError:
        raise GradeError(f"{name} sets CORE_PERIOD to {period}, which is not a number") from None
    if abs(period - 1000.0 / float(grade)) > 0.001:
        raise GradeError(f"{name} sets CORE_PERIOD {period} ns, which is not {grade} MHz")
    return period


def mode_settings(level, mode, grades, configs="signoff", constraints="constraints"):
    """Variables that each grade's sign-off gives the mode's constraints"""
    source = Path(constraints) / f"{level}_{mode}.sdc"
    if not source.exists():
        raise GradeError(f"cannot run: {source} is missing")
    names = sorted(set(ENV_READ.findall(source.read_text())))
    settings = []
    for grade in grades:
        name, config = configuration(level, grade, grades[0], configs)
        modes = [entry for entry in config.get("mode", []) if entry.get("name") == mode]
        if len(modes) != 1:
            raise GradeError(f"{name} has {len(modes)} modes named {mode}, not one")
        if modes[0].get("sdc") != [str(source)]:
            raise GradeError(f"{name} times {mode} with {modes[0].get('sdc')}, not {source}")
        given = modes[0].get("vars", {})
        missing = [variable for variable in names if variable not in given]
        if missing:
            raise GradeError(f"{source} reads {', '.join(missing)}, which {name} does not set for {mode}")
        values = {variable: str(given[variable]) for variable in names}
        if "CORE_PERIOD" in values:
            grade_period(name, grade, values["CORE_PERIOD"])
        settings.append((grade, values))
    return source, settings


def view_files(level, mode, grades, configs="signoff", constraints="constraints"):
    """Stand-alone SDC files of one mode: (file name, grades, variables)"""
    source, settings = mode_settings(level, mode, grades, configs, constraints)
    if all(values == settings[0][1] for _, values in settings):
        return source, [(f"{level}_{mode}.sdc", list(grades), settings[0][1])]
    files = []
    for grade, values in settings:
        suffix = "" if grade == grades[0] else f"_{grade}"
        files.append((f"{level}_{mode}{suffix}.sdc", [grade], values))
    return source, files


def clock_period(text, values):
    """Period of clk that a source SDC gives with the grade's variables"""
    match = CLOCK_LINE.search(text)
    if not match:
        raise GradeError("no create_clock of clk")
    period = match.group(1)
    settings = dict(SETTING.findall(text))
    if period.startswith("$"):
        period = settings.get(period[1:], "")
    reads = ENV_READ.fullmatch(period)
    if reads:
        period = values.get(reads.group(1), "")
    try:
        return float(period)
    except ValueError:
        raise GradeError(f"the period of clk ({match.group(1)}) is not a number") from None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["periods", "sdc"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--grades", required=True, help="speed grades in MHz, the base grade first")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--configs", default="signoff")
    parser.add_argument("--constraints", default="constraints")
    args = parser.parse_args()
    grades = args.grades.split()
    if not grades:
        print("grades: FAIL cannot run: no speed grade given")
        sys.exit(2)

    try:
        # Print each grade's core period
        if args.what == "periods":
            for grade in grades:
                name, config = configuration(args.level, grade, grades[0], args.configs)
                periods = {entry["vars"]["CORE_PERIOD"] for entry in config.get("mode", [])
                           if "CORE_PERIOD" in entry.get("vars", {})}
                if len(periods) != 1:
                    raise GradeError(f"{name} sets CORE_PERIOD in {len(periods)} values, not one")
                print(grade, grade_period(name, grade, periods.pop()))

        # Print each view SDC with its mode, grades and clk period
        else:
            for mode in args.modes.split():
                source, files = view_files(args.level, mode, grades, args.configs, args.constraints)
                text = source.read_text()
                for name, covered, values in files:
                    print(name, mode, ",".join(covered), clock_period(text, values))
    except GradeError as error:
        print(f"grades: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
