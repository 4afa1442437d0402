#!/usr/bin/env python3
# Congestion map picture

import argparse
import csv
import re
import struct
import sys
import zlib


def colour(value):
    """Blue at no use, green at half, yellow at 80%, red at 100% and over."""
    stops = [(0, (20, 30, 120)), (50, (30, 160, 60)), (80, (230, 210, 40)), (100, (220, 30, 30))]
    value = max(0.0, min(100.0, value))
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(x + (y - x) * share) for x, y in zip(a, b))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def macro_boxes(def_path, lef_sizes):
    """Boxes of the placed macros in um, from the DEF's components."""
    text = open(def_path, errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for master, x, y, orient in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        if master in lef_sizes:
            w, h = lef_sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            boxes.append((int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h))
    return boxes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["CLASS"] and "BLOCK" not in words:
                name = None
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw a gcell congestion table as a PNG")
    parser.add_argument("table")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_path", help="DEF for the macro outlines")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--scale", type=float, default=2.0, help="um a pixel")
    args = parser.parse_args()

    cells = []
    with open(args.table) as stream:
        reader = csv.reader(stream)
        head = next(reader, None)
        if not head or len(head) < 5:
            print(f"congestion_map: {args.table} has no header", file=sys.stderr)
            return 1
        for number, row in enumerate(reader, 2):
            try:
                cells.append(tuple(float(value) for value in row[:5]))
            except (ValueError, IndexError):
                print(f"congestion_map: {args.table}:{number}: row not parsed", file=sys.stderr)
                return 1
    if not cells:
        print(f"congestion_map: {args.table} is empty", file=sys.stderr)
        return 1

    right = max(cell[2] for cell in cells)
    top = max(cell[3] for cell in cells)
    width = int(right / args.scale) + 1
    height = int(top / args.scale) + 1
    pixels = bytearray(width * height * 3)
    for x0, y0, x1, y1, value in cells:
        shade = colour(value)
        for y in range(int(y0 / args.scale), min(height, int(y1 / args.scale) + 1)):
            row = height - 1 - y
            for x in range(int(x0 / args.scale), min(width, int(x1 / args.scale) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(shade)

    # Outline the macros in white
    if args.def_path:
        for x0, y0, x1, y1 in macro_boxes(args.def_path, lef_sizes(args.lef)):
            left, right_edge = int(x0 / args.scale), min(width - 1, int(x1 / args.scale))
            low, high = int(y0 / args.scale), min(height - 1, int(y1 / args.scale))
            for x in range(left, right_edge + 1):
                for y in (low, high):
                    pixels[((height - 1 - y) * width + x) * 3:((height - 1 - y) * width + x) * 3 + 3] = b"\xff\xff\xff"
            for y in range(low, high + 1):
                for x in (left, right_edge):
                    pixels[((height - 1 - y) * width + x) * 3:((height - 1 - y) * width + x) * 3 + 3] = b"\xff\xff\xff"

    write_png(args.png, width, height, pixels)
    values = sorted(cell[4] for cell in cells)
    print(f"congestion_map: {len(cells)} gcells, median {values[len(values) // 2]:.0f}%, "
          f"worst {values[-1]:.0f}%, {sum(v > 100 for v in values)} over 100%; wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
