#!/usr/bin/env python3
# Tables of the SRAM access counts

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# Energy of one access at the typical corner, in pJ, from the kit's Liberty
# (RM_IHPSG13_2P_256x32_c2_bm_bist and RM_IHPSG13_1P_512x64_c2_bm_bist, typ_1p20V_25C, clock pin)
BANK_READ_PJ = 26.006
BANK_WRITE_PJ = 33.4496
STORE_READ_PJ = 68.8967
STORE_WRITE_PJ = 80.016

LINE = re.compile(r"^POWER_COUNT (bank|store|collect) (\S+) (.*)$")
FIELDS = {
    "bank": {"cycles", "reset", "reads", "used", "forwarded", "writes", "overwritten", "unchanged", "retire_writes",
             "retire_unchanged", "sweep_writes", "sweeps", "idle", "read_only", "write_only", "both",
             "exposure_reads", "exposed"},
    "store": {"cycles", "reset", "reads", "writes", "upper_writes", "pairs", "idle"},
    "collect": {"scans", "issued", "returned", "in_range", "in_band", "records_in_range", "records_in_band"},
}


def fail(message):
    print(f"power_count: {message}", file=sys.stderr)
    sys.exit(2)


def read_counts(path):
    counts = defaultdict(list)
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.startswith("POWER_COUNT"):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        fields = {}
        for item in match.group(3).split():
            key, _, value = item.partition("=")
            if not value.isdigit():
                fail(f"{path}:{number}: unparsed field {item}")
            fields[key] = int(value)
        if set(fields) != FIELDS[match.group(1)]:
            fail(f"{path}:{number}: fields differ from those of a {match.group(1)} count")
        fields["path"] = match.group(2)
        counts[match.group(1)].append(fields)
    if not counts["bank"]:
        fail(f"{path}: no bank counts")
    return counts


def table(title, headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + " ".join(header.ljust(width) for header, width in zip(headers, widths)), "   " + rule]
    for row in cells[1:]:
        line = " ".join(value.ljust(width) if column == 0 else value.rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths)))
        lines.append("   " + line.rstrip())
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def milliwatts(count, energy_pj, seconds):
    return f"{count * energy_pj * 1e-12 / seconds * 1e3:.3f}"


def idle(fields):
    return f"{fields['idle']:,} ({share(fields['idle'], fields['cycles'])})"


def bank_name(path):
    match = re.search(r"(u_vote\d+\.)?g_bank\[(\d)\]", path)
    if not match:
        fail(f"no bank in {path}")
    return (match.group(1) or "") + f"g_bank[{match.group(2)}]"


def banks(counts, period_ns):
    rows = []
    groups = defaultdict(list)
    for fields in counts["bank"]:
        name = bank_name(fields["path"])
        groups[name.split(".")[0] if "." in name else name].append(fields)
    keys = ["reads", "used", "forwarded", "writes", "overwritten", "unchanged", "sweep_writes", "idle", "cycles",
            "exposure_reads", "exposed", "retire_writes", "retire_unchanged"]
    totals = {key: sum(fields[key] for fields in counts["bank"]) for key in keys}
    for name in sorted(groups):
        members = groups[name]
        sums = {key: sum(fields[key] for fields in members) for key in keys}
        label = name if len(members) == 1 else f"{name} ({len(members)} banks)"
        rows.append([label, f"{sums['reads']:,}", f"{sums['used']:,}", f"{sums['forwarded']:,}",
                     f"{sums['writes']:,}", f"{sums['overwritten']:,}", f"{sums['unchanged']:,}",
                     f"{sums['sweep_writes']:,}", idle(sums)])
    rows.append(["all", f"{totals['reads']:,}", f"{totals['used']:,}", f"{totals['forwarded']:,}",
                 f"{totals['writes']:,}", f"{totals['overwritten']:,}", f"{totals['unchanged']:,}",
                 f"{totals['sweep_writes']:,}", idle(totals)])
    cycles = counts["bank"][0]["cycles"]
    bench = counts["bank"][0]["path"].split(".")[0]
    text = table(f"Accumulator bank accesses in {bench}'s workload ({cycles:,} cycles, {len(counts['bank'])} banks)",
                 ["bank", "reads", "read word used", "forwarded instead", "writes", "overwritten next cycle",
                  "unchanged", "sweep writes", "cycles without access"], rows)

    # energy of the accesses, by the Liberty's energy per access
    seconds = cycles * period_ns * 1e-9
    sweeps = sum(fields["sweeps"] for fields in counts["bank"])
    rows = [
        ["reads made", f"{totals['reads']:,}", milliwatts(totals["reads"], BANK_READ_PJ, seconds)],
        ["reads whose word is forwarded instead", f"{totals['forwarded']:,}",
         milliwatts(totals["forwarded"], BANK_READ_PJ, seconds)],
        ["writes made, sweep apart", f"{totals['writes']:,}", milliwatts(totals["writes"], BANK_WRITE_PJ, seconds)],
        ["writes overwritten in the next cycle", f"{totals['overwritten']:,}",
         milliwatts(totals["overwritten"], BANK_WRITE_PJ, seconds)],
        ["writes that leave the word unchanged", f"{totals['unchanged']:,}",
         milliwatts(totals["unchanged"], BANK_WRITE_PJ, seconds)],
        ["retire writes (read and clear)", f"{totals['retire_writes']:,}",
         milliwatts(totals["retire_writes"], BANK_WRITE_PJ, seconds)],
        ["retire writes that leave the word unchanged", f"{totals['retire_unchanged']:,}",
         milliwatts(totals["retire_unchanged"], BANK_WRITE_PJ, seconds)],
        [f"sweep writes after reset ({sweeps} sweeps)", f"{totals['sweep_writes']:,}",
         milliwatts(totals["sweep_writes"], BANK_WRITE_PJ, seconds)],
        ["all accesses", f"{totals['reads'] + totals['writes'] + totals['sweep_writes']:,}",
         f"{(totals['reads'] * BANK_READ_PJ + (totals['writes'] + totals['sweep_writes']) * BANK_WRITE_PJ) * 1e-12 / seconds * 1e3:.3f}"],
    ]
    text += "\n" + table(f"Bank access power in {bench}'s workload by the Liberty's energy per access "
                         "(estimate, typical)",
                         ["accesses", "count", "mW"], rows)
    text += (f"\nReads at the edge of a write that the next operation overwrites, or at the edge after it, "
             f"to the same word: {totals['exposure_reads']:,}, of which {totals['exposed']:,} took the "
             f"macro's word.\n")
    return text


def store(counts, period_ns):
    if not counts["store"]:
        return ""
    rows = []
    keys = ["reads", "writes", "upper_writes", "pairs", "idle"]
    totals = {key: sum(fields[key] for fields in counts["store"]) for key in keys}
    cycles = counts["store"][0]["cycles"]
    for fields in counts["store"]:
        name = fields["path"].split(".")[-1]
        rows.append([name, f"{fields['reads']:,}", f"{fields['writes']:,}", f"{fields['upper_writes']:,}",
                     f"{fields['pairs']:,}", idle(fields)])
    rows.append(["all", f"{totals['reads']:,}", f"{totals['writes']:,}", f"{totals['upper_writes']:,}",
                 f"{totals['pairs']:,}", idle({"idle": totals["idle"], "cycles": cycles * len(counts["store"])})])
    text = table(f"Edge store accesses in the workload ({cycles:,} cycles)",
                 ["macro", "reads", "writes", "upper-half writes", "halves paired", "cycles without access"], rows)

    collect = counts["collect"]
    if len(collect) != 1:
        fail(f"expected one collector count, found {len(collect)}")
    used = collect[0]
    if used["returned"] != totals["reads"]:
        fail(f"the collector took {used['returned']} words but the macros made {totals['reads']} reads")
    seconds = cycles * period_ns * 1e-9
    needed_writes = totals["writes"] - totals["pairs"]
    rows = [
        ["reads made (words returned)", f"{totals['reads']:,}", milliwatts(totals["reads"], STORE_READ_PJ, seconds)],
        ["reads with a record of the candidate's frame", f"{used['in_range']:,}",
         milliwatts(used["in_range"], STORE_READ_PJ, seconds)],
        ["reads with a record within 66 rows of the centre", f"{used['in_band']:,}",
         milliwatts(used["in_band"], STORE_READ_PJ, seconds)],
        ["writes made (one record each)", f"{totals['writes']:,}",
         milliwatts(totals["writes"], STORE_WRITE_PJ, seconds)],
        ["writes needed with both halves written at once", f"{needed_writes:,}",
         milliwatts(needed_writes, STORE_WRITE_PJ, seconds)],
    ]
    text += "\n" + table(f"Edge store reads and writes made and needed ({used['scans']} candidate scans, "
                         f"{used['records_in_range']:,} records scanned, {used['records_in_band']:,} of them "
                         "within 66 rows)", ["accesses", "count", "mW (estimate)"], rows)
    return text


def main():
    parser = argparse.ArgumentParser(description="RST tables of the SRAM access counts of a workload run")
    parser.add_argument("log", help="workload run log with POWER_COUNT lines")
    parser.add_argument("--period-ns", type=float, required=True, help="clock period of the run")
    parser.add_argument("--out", help="RST file to write (default: standard output)")
    arguments = parser.parse_args()
    counts = read_counts(arguments.log)
    text = banks(counts, arguments.period_ns)
    extra = store(counts, arguments.period_ns)
    if extra:
        text += "\n" + extra
    if arguments.out:
        Path(arguments.out).write_text(text)
    else:
        print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
