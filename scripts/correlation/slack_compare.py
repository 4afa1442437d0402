#!/usr/bin/env python3
"""Worst endpoints of the flow's final stage against sign-off's slack"""

import argparse
import sys

CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
KINDS = {"setup": ("setup",), "hold": ("hold",)}


def fail(message):
    print(f"slack_compare: FAIL {message}")
    sys.exit(1)


def read_flow(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot run: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in CORNERS:
            fail(f"{path} line {number} cannot be read: {line!r}")
        rows.append((fields[1], float(fields[2]), fields[3], fields[4]))
    if not any(row[0] == "setup" for row in rows) or not any(row[0] == "hold" for row in rows):
        fail(f"{path} lacks setup or hold endpoints")
    return rows


def read_signoff(folder, check):
    """Worst slack of each endpoint, and the worst of all, in the functional mode"""
    path = f"{folder}/timing/func/{CORNERS[check]}/sta.tsv"
    slacks = {}
    worst = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot run: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            fail(f"{path}: slack line cannot be read: {line!r}")
        if fields[2] not in KINDS[check]:
            continue
        slack = float(fields[4])
        endpoint = fields[5]
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
        worst = slack if worst is None else min(worst, slack)
    if worst is None:
        fail(f"{path} holds no {check} slack")
    return slacks, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="BLOCK/6_final.endpoints.tsv of the flow")
    parser.add_argument("signoff", help="sign-off's output folder of the same layout")
    parser.add_argument("--rows", type=int, default=8)
    parser.add_argument("--limit", type=float, default=0.05, help="ns between the worst slacks")
    args = parser.parse_args()

    rows = read_flow(args.flow)
    failed = False
    for check in ("setup", "hold"):
        slacks, signoff_worst = read_signoff(args.signoff, check)
        mine = sorted((row for row in rows if row[0] == check), key=lambda row: row[1])
        flow_worst = mine[0][1]
        print(f"{check} ({CORNERS[check]}): flow {flow_worst:+.3f} ns, sign-off {signoff_worst:+.3f} ns,"
              f" difference {flow_worst - signoff_worst:+.3f} ns")
        print(f"  {'flow':>8} {'sign-off':>9}  endpoint (startpoint)")
        for _, slack, endpoint, start in mine[:args.rows]:
            other = slacks.get(endpoint)
            shown = f"{other:+9.3f}" if other is not None else f"{'-':>9}"
            print(f"  {slack:+8.3f} {shown}  {endpoint} ({start})")
        if abs(flow_worst - signoff_worst) > args.limit:
            print(f"slack_compare: {check} differs by more than {args.limit} ns")
            failed = True
    print("slack_compare: FAIL" if failed else "slack_compare: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
