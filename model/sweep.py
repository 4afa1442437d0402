#!/usr/bin/env python3
"""Bank map sweep"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rml_model import edge_votes  # noqa: E402

BANK_FUNCTIONS = (
    ("{ty[0], tx[0]} (plan)", lambda tx, ty: (ty & 1) << 1 | (tx & 1)),
    ("(tx + 2 ty) mod 4 (chosen)", lambda tx, ty: (tx + 2 * ty) % 4),
    ("(tx + ty) mod 4", lambda tx, ty: (tx + ty) % 4),
)

# Start every edge in the middle of stripe 1, so that all of its votes are owned.
ORIGIN_X = 4 * 192
ORIGIN_Y = 4 * 200
LIMIT = 4

# The bin's place in its 2 by 2 tile changes the merging, so all four are swept.
STARTS = [(4 * (tile % 2) + offset % 4, 4 * (tile // 2) + offset // 4)
          for tile in range(4) for offset in range(16)]


def bank_loads(x, y, d, bank_function):
    words = set()
    for bc, br in edge_votes(x, y, d)[0]:
        bx = bc % 128
        by = br % 32
        words.add((bx >> 1, by >> 1))
    loads = [0, 0, 0, 0]
    for tx, ty in words:
        loads[bank_function(tx, ty)] += 1
    return loads, len(words)


def sweep(bank_function):
    worst_by_direction = []
    busiest_total = 0
    words_total = 0
    edges = 0
    for d in range(128):
        worst = 0
        for start_x, start_y in STARTS:
            loads, words = bank_loads(ORIGIN_X + start_x, ORIGIN_Y + start_y, d, bank_function)
            busiest_total += max(loads)
            words_total += words
            worst = max(worst, max(loads))
            edges += 1
        worst_by_direction.append(worst)
    return busiest_total / edges, max(worst_by_direction), words_total / edges, worst_by_direction


def main():
    print(f"sweep: 128 directions, {len(STARTS)} start positions (16 in a bin, 4 bins in a tile)")
    print(f"{'bank function':30} {'average':>8} {'worst':>6} {'words':>7} {'over 4':>7}")
    listings = []
    for name, function in BANK_FUNCTIONS:
        average, worst, words, by_direction = sweep(function)
        over = [(d, load) for d, load in enumerate(by_direction) if load > LIMIT]
        print(f"{name:30} {average:8.2f} {worst:6d} {words:7.2f} {len(over):7d}")
        listings.append((name, over))
    for name, over in listings:
        text = ", ".join(f"{d} ({load})" for d, load in over) or "none"
        print(f"directions over {LIMIT}, {name}: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
