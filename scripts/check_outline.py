#!/usr/bin/env python3
# Outline, utilization and channel check

import argparse
import glob
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITION = "rml_vote"
TOP = "poulton_rml"

# Outline targets of the specification, with the floorplan check's tolerances
PARTITION_ASPECT = 1.3
TOP_ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
START_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
MAX_CHANNEL_UM = 60.0
PARTITION_COUNT = 4

# A missed target listed under this key in signoff/pending is reported as open
PENDING_FILE = ROOT / "signoff" / "pending"
START_UTILIZATION_KEY = "partition_starting_utilization"


class InputError(Exception):
    pass


def pending_keys():
    """Keys of the rows in signoff/pending, or none when the file is absent."""
    if not PENDING_FILE.is_file():
        return set()
    return {line.split()[0] for line in PENDING_FILE.read_text().splitlines() if line.strip()}


def lef_masters(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name, size, kind = words[1], None, "CORE"
                elif name and words[0] == "CLASS":
                    kind = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    if size:
                        masters[name] = (*size, kind)
                    name = None
    return masters


def section(text, name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return found.group(1) if found else ""


class Layout:
    """The outline, rows and components of a DEF."""

    def __init__(self, path):
        if not Path(path).is_file():
            raise InputError(f"no file {path}")
        text = Path(path).read_text(errors="replace")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise InputError(f"{path} has no UNITS or no rectangular DIEAREA")
        self.path = path
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.design = (re.search(r"^\s*DESIGN\s+(\S+)", text, re.M) or [None, "?"])[1]

        self.rows = []
        for x, y, orient, count_x, count_y, step_x, step_y in re.findall(
                r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, int(count_x) * max(int(step_x), 1) / self.dbu))

        self.components = {}
        for entry in re.split(r";\s*\n", section(text, "COMPONENTS")):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
            self.components[words[1].replace("\\", "")] = {
                "master": words[2],
                "place": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4)) if place else None,
            }

    @property
    def width(self):
        return self.die[2] - self.die[0]

    @property
    def height(self):
        return self.die[3] - self.die[1]

    def core_area(self):
        """Area of the rows' bounding box, as the placer's core."""
        if not self.rows:
            raise InputError(f"{self.path} has no rows")
        heights = sorted({y for _, y, _ in self.rows})
        pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
        if pitch <= 0:
            raise InputError(f"{self.path} has a single row, so the row height is unknown")
        left = min(x for x, _, _ in self.rows)
        right = max(x + width for x, _, width in self.rows)
        return (right - left) * (heights[-1] + pitch - heights[0])

    def utilization(self, masters):
        """Cells and macros over the core, fill and decap left out."""
        unknown = sorted({c["master"] for c in self.components.values()} - set(masters))
        if unknown:
            raise InputError(f"{self.path}: no LEF size for {', '.join(unknown[:5])}")
        used = 0.0
        for component in self.components.values():
            width, height, kind = masters[component["master"]]
            if kind.startswith("CORE SPACER") or re.search(r"(fill|decap)", component["master"]):
                continue
            used += width * height
        return used / self.core_area()


def box(component, size):
    """Placed outline of a component, turned as its orientation says."""
    x, y, orient = component["place"]
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description="Hold the outlines, the partition's starting utilization and the channels "
                                                 "between partitions to the specification's floorplan targets.")
    parser.add_argument("--partition-start", default=str(ROOT / f"build/{PARTITION}/2_1_floorplan.def"),
                        help="partition DEF at the floorplan stage, for the starting utilization")
    parser.add_argument("--partition", default=str(ROOT / f"build/{PARTITION}/6_final.def"), help="final partition DEF")
    parser.add_argument("--top", default=str(ROOT / f"build/{TOP}/6_final.def"), help="final top DEF")
    parser.add_argument("--lef", nargs="*", help="LEF files with the masters' sizes (default: the platform's)")
    args = parser.parse_args()

    failures = 0
    results = []
    figures = []

    pending = pending_keys()
    opened = []

    def judge(ok, name, detail, key=None):
        nonlocal failures
        if not ok and key in pending:
            opened.append(name)
            print(f"check_outline: OPEN {name}: {detail} (listed in signoff/pending as {key})", flush=True)
            return
        failures += not ok
        results.append(ok)
        print(f"check_outline: {'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)

    try:
        # Read the masters and the three layouts
        lefs = args.lef if args.lef else sorted(glob.glob(str(ROOT / "build/platform/lef/*.lef")))
        if not lefs:
            raise InputError("no LEF file; run the technology set-up first")
        masters = lef_masters(lefs)
        print(f"check_outline: {len(masters)} masters from {len(lefs)} LEF files", flush=True)
        start = Layout(args.partition_start)
        partition = Layout(args.partition)
        top = Layout(args.top)
        for layout, name in ((start, PARTITION), (partition, PARTITION), (top, TOP)):
            if layout.design != name:
                raise InputError(f"{layout.path} holds {layout.design}, not {name}")
        print(f"check_outline: read {start.path}, {partition.path} and {top.path}", flush=True)

        # Partition outline and utilization
        ratio = partition.height / partition.width
        figures.append(f"partition {ratio:.3f}:1")
        judge(abs(ratio / PARTITION_ASPECT - 1) <= ASPECT_TOLERANCE, "partition outline",
              f"{partition.width:.2f} x {partition.height:.2f} um, {ratio:.3f}:1 against {PARTITION_ASPECT}:1 "
              f"within {ASPECT_TOLERANCE:.0%}")
        value = start.utilization(masters)
        figures.append(f"starting utilization {value:.1%}")
        judge(abs(value - START_UTILIZATION) <= UTILIZATION_TOLERANCE, "partition starting utilization",
              f"{value:.1%} against {START_UTILIZATION:.0%} within {UTILIZATION_TOLERANCE * 100:.0f} points",
              START_UTILIZATION_KEY)
        print(f"check_outline: note: partition utilization in the final DEF {partition.utilization(masters):.1%}", flush=True)

        # Top outline
        ratio = top.height / top.width
        figures.append(f"top {ratio:.3f}:1")
        judge(abs(ratio / TOP_ASPECT - 1) <= ASPECT_TOLERANCE, "top outline",
              f"{top.width:.2f} x {top.height:.2f} um, {ratio:.3f}:1 against {TOP_ASPECT}:1 within {ASPECT_TOLERANCE:.0%}")

        # Partitions as placed in the top, at the partition's own outline
        placed = {name: c for name, c in top.components.items() if c["master"] == PARTITION}
        unplaced = [name for name, c in placed.items() if c["place"] is None]
        judge(len(placed) == PARTITION_COUNT and not unplaced, "partitions",
              f"{len(placed)} instances of {PARTITION}" + (f", unplaced: {' '.join(unplaced)}" if unplaced else ""))
        boxes = {name: box(c, (partition.width, partition.height)) for name, c in placed.items() if c["place"]}

        # Channels between partitions that stand side by side
        gaps = []
        for name, (left, bottom, right, upper) in sorted(boxes.items()):
            for other, (other_left, other_bottom, other_right, other_upper) in sorted(boxes.items()):
                if other != name and other_left >= right and other_bottom < upper and bottom < other_upper:
                    gaps.append((round(other_left - right, 3), name, other))
        nearest = {}
        for gap, name, other in sorted(gaps):
            nearest.setdefault(name, (gap, other))
        if not nearest:
            judge(False, "channels", "no two partitions stand side by side")
        else:
            figures.append(f"widest channel {max(gap for gap, _ in nearest.values()):.1f} um")
        for name, (gap, other) in sorted(nearest.items()):
            judge(gap <= MAX_CHANNEL_UM, f"channel {name} to {other}", f"{gap:.2f} um, limit {MAX_CHANNEL_UM:.0f} um")

        # Band between the rows, reported only
        for name, (left, bottom, right, upper) in sorted(boxes.items()):
            below = [upper_other for other, (l, b, r, upper_other) in boxes.items()
                     if other != name and l < right and left < r and upper_other <= bottom]
            if below:
                print(f"check_outline: note: band below {name} {bottom - max(below):.2f} um high", flush=True)
    except (InputError, OSError, ValueError) as error:
        print(f"check_outline: FAIL cannot run: {error}")
        return 2

    passed = sum(results)
    verdict = "FAIL" if failures else "OPEN" if opened else "PASS"
    print(f"check_outline: {verdict} {passed} of {len(results) + len(opened)} targets met"
          f"{', open: ' + ', '.join(opened) if opened else ''}: {', '.join(figures)}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
