#!/usr/bin/env python3
# Withdrawn SRAM check

import argparse
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_2P_512x32_c2_bm_bist"
GDS_SUFFIXES = (".gds", ".gds.gz", ".gds2", ".oas")


def gds_names(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(path))
    names = set()
    for cell in layout.each_cell():
        names.add(cell.name)
        for instance in cell.each_inst():
            names.add(instance.cell.name)
    return names


def check(path):
    """Return the places where the withdrawn name stands; raise if the file can't be read."""
    if path.name.lower().endswith(GDS_SUFFIXES):
        names = gds_names(path)
        if not names:
            raise ValueError("no structure in the layout")
        return [f"structure or reference {name}" for name in sorted(names) if WITHDRAWN in name]
    text = path.read_bytes().decode("utf-8", errors="replace")
    if not text.strip():
        raise ValueError("the file is empty")
    return [f"line {number}" for number, line in enumerate(text.splitlines(), 1) if WITHDRAWN in line]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="*", type=Path)
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()
    if not args.files:
        print("check_withdrawn: FAIL no file given")
        return 1

    failed = 0
    for path in args.files:
        try:
            places = check(path)
        except Exception as error:
            print(f"check_withdrawn: FAIL {path}: cannot read ({error})")
            failed += 1
            continue
        if places:
            print(f"check_withdrawn: FAIL {path}: {WITHDRAWN} at {', '.join(places[:5])}")
            failed += 1
        elif not args.quiet:
            print(f"check_withdrawn: ok {path}")

    passed = len(args.files) - failed
    print(f"check_withdrawn: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
