#!/usr/bin/env python3
"""Rate model self-tests"""

import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rate_model as rate  # noqa: E402

BENCH_WORKLOAD_X100 = 288


def line_figure(name, d, start=(0, 0), unreached=False):
    design = rate.DESIGNS[name]
    messages = rate.edge_messages(rate.line_edges(d, start), design.map_groups)
    return rate.run_stream(design, messages, unreached_only=unreached)


def test_configurations_are_checked():
    for design in rate.DESIGNS.values():
        design.check()
    corrupted = (
        rate.Design("offers", False, offers=3, test_groups=2),
        rate.Design("test", False, offers=2, test_groups=4),
        rate.Design("map", False, offers=2, test_groups=2, map_groups=12),
        rate.Design("depth", False, depth=1, offers=2, test_groups=2),
        rate.Design("frozen offers", True, offers=2),
    )
    for design in corrupted:
        try:
            design.check()
        except ValueError:
            continue
        raise AssertionError(f"{design.name}: a corrupted configuration passed its check")


def test_merge_stops_at_fifteen():
    queue = deque()
    lane0 = 1
    merged = [rate.queue_vote(queue, 0x12, lane0) for _ in range(16)]
    assert merged == [False] + [True] * 14 + [False]
    assert [entry[2] for entry in queue] == [15, 1]
    assert [entry[3] for entry in queue] == [False, True]


def test_retire_is_a_barrier():
    queue = deque()
    rate.queue_vote(queue, 0x40, 1)
    rate.queue_retire(queue, 0x40)
    assert not rate.queue_vote(queue, 0x40, 1)
    assert [(entry[1], entry[2]) for entry in queue] == [(False, 1), (True, 0), (False, 1)]


def test_plan_of_a_horizontal_edge():
    # 16 votes along bin row 101 from column 152: 8 tiles, two lanes of the lower row each
    guard, halves = rate.edge_plan(4 * 151, 404, 0, 1, 16)
    assert not guard
    updates = [update for banks, _, _ in halves for bank in banks for update in bank]
    assert len(updates) == 8
    assert all(increment == 0x01010000 for _, increment in updates)
    assert [count for _, count, _ in halves] == [4, 4]
    assert rate.edge_plan(4 * 151, 404, 0, 3, 16) is None


def test_frozen_workload_near_bench():
    figure, _ = rate.run_workload(rate.DESIGNS["frozen"])
    assert abs(figure - BENCH_WORKLOAD_X100) <= BENCH_WORKLOAD_X100 // 20, figure


def test_steep_line_gets_faster():
    frozen = line_figure("frozen", 0)
    new = line_figure("new", 0)
    assert frozen > 2 * rate.LIMIT_X100, frozen
    assert new <= rate.LIMIT_X100, new


def test_unreached_partition_gets_faster():
    frozen = line_figure("frozen", 112, unreached=True)
    new = line_figure("new", 112, unreached=True)
    assert frozen >= 500, frozen
    assert new <= rate.LIMIT_X100 // 2, new


def test_horizontal_line_stays_within_limit():
    frozen = line_figure("frozen", 96)
    new = line_figure("new", 96)
    assert frozen <= rate.LIMIT_X100, frozen
    assert new <= frozen, (new, frozen)


def test_window_advance_without_drain():
    rows = {}
    for name in ("frozen", "new"):
        design = rate.DESIGNS[name]
        edges = rate.line_edges(0, (0, 0))
        messages = rate.edge_messages(edges, design.map_groups)
        parts, _ = rate.stream_parts(messages)
        _, partitions = rate.broadcast(design, messages, parts)
        bin_rows = len({y >> 2 for _, y, _ in edges})
        rows[name] = max(partition.window_waits for partition in partitions) / bin_rows
    assert rows["frozen"] >= 18, rows
    assert rows["new"] <= 8, rows


def test_one_offer_never_merges():
    design = rate.DESIGNS["new-offer1"]
    messages = rate.edge_messages(rate.line_edges(112, (0, 0)), design.map_groups)
    parts, _ = rate.stream_parts(messages)
    _, partitions = rate.broadcast(design, messages, parts)
    assert max(partition.queue_peak for partition in partitions) == 1
    assert sum(partition.merges for partition in partitions) == 0
    assert line_figure("new-offer1", 112) > rate.LIMIT_X100 > line_figure("new", 112)


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:  # noqa: BLE001
            print(f"FAIL {name}: {error!r}")
            failures += 1
    print(f"{len(tests) - failures} of {len(tests)} tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
