#!/usr/bin/env python3
"""Partition rate model"""

import argparse
import math
import multiprocessing
import os
import sys
import time
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rml_model import (BIN_COLUMNS, BIN_ROWS, PARTITIONS, STORE_RECORDS,  # noqa: E402
                       STRIPE_COLUMNS, WINDOW_ROWS, Config, edge_file_entries, normalize,
                       read_hex, simulate, unpack_edge, vote_bins)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORKLOAD = os.path.join(ROOT, "tests", "cases", "workload")
OUTPUT = os.path.join(ROOT, "build", "rate")

BANKS = 4
SLOTS = 32
GROUPS = 16
STAGE_DEPTH = 8
LINK_DEPTH = 8
PORT_BUFFER = 9
LIMIT_X100 = 400
START_UP = 64
LINE_EDGES = 320
BAR_ROWS = 64

# A message sent at t is in the partition's FIFO at t + 3, and a pop at t is
# a usable credit at the top at t + 4.
LINK_DELAY = 3
CREDIT_DELAY = 4

# bank pipeline and peak test
RETURN_DELAY = 4

# A candidate or end-of-frame message reaches the collector this many cycles
# after its test step: report flags, FIFO, link flops on both sides, grant.
CANDIDATE_DELAY = 6
SCAN_DRAIN = 7
DECODE_CYCLES = 36
COLLECT_QUEUE = 8

# Lane increments are packed a byte apart, so that a sum above 15 shows in
# the high nibble of its byte without carrying into the next lane.
LANE_SHIFT = 8
LANE_OVER = 0xF0F0F0F0

# Lines start from the middle of stripe 1, as in the bank map sweep.
ORIGIN_X = 4 * 192
ORIGIN_Y = 400
STARTS = [(4 * (tile % 2) + offset % 4, 4 * (tile // 2) + offset // 4)
          for tile in range(4) for offset in range(16)]

# Every design runs on a subset of 16 starts, one pixel offset of each row
# and column in each bin of the tile; frozen and new also run on all 64.
SUBSET = [16 * tile + 4 * ((i + tile) % 4) + i for tile in range(4) for i in range(4)]
QUICK_STARTS = (0, 5, 10, 15, 16, 27, 37, 63)
BAR_STARTS = (0, 63)

FIVE_UPDATE_DIRECTIONS = (8, 9, 10, 11, 14, 50, 53, 54, 55, 56, 73, 74, 75, 78, 94, 95, 96, 97, 98,
              114, 117, 118, 119)


class Design:
    def __init__(self, name, frozen, pool=3, depth=8, offers=1, test_groups=1, map_groups=16):
        self.name = name
        self.frozen = frozen
        self.pool = pool
        self.depth = depth
        self.offers = offers
        self.test_groups = test_groups
        self.map_groups = map_groups

    def check(self):
        problems = []
        if self.pool < 2 or self.pool > 8:
            problems.append(f"pool of {self.pool} halves")
        if self.depth < 2 or self.depth > 16:
            problems.append(f"queue depth {self.depth}")
        if self.offers not in (1, 2):
            problems.append(f"{self.offers} offers a bank a cycle")
        if self.test_groups not in (1, 2):
            problems.append(f"{self.test_groups} test groups a step")
        if self.map_groups not in (8, 16):
            problems.append(f"slot map of {self.map_groups} groups")
        if self.frozen and (self.offers != 1 or self.test_groups != 1):
            problems.append("the frozen design offers one update and tests one group a cycle")
        if problems:
            raise ValueError(f"{self.name}: " + ", ".join(problems))
        return self


DESIGNS = {
    "frozen": Design("frozen", True),
    "new": Design("new", False, pool=3, depth=8, offers=2, test_groups=2, map_groups=16),
    "new-pool4": Design("new-pool4", False, pool=4, depth=8, offers=2, test_groups=2,
                        map_groups=16),
    "new-queue12": Design("new-queue12", False, pool=3, depth=12, offers=2, test_groups=2,
                          map_groups=16),
    "new-pool4-queue12": Design("new-pool4-queue12", False, pool=4, depth=12, offers=2,
                                test_groups=2, map_groups=16),
    "new-offer1": Design("new-offer1", False, pool=3, depth=8, offers=1, test_groups=2,
                         map_groups=16),
    "new-test1": Design("new-test1", False, pool=3, depth=8, offers=2, test_groups=1,
                        map_groups=16),
    "new-map8": Design("new-map8", False, pool=3, depth=8, offers=2, test_groups=2,
                       map_groups=8),
    "new-queue4": Design("new-queue4", False, pool=3, depth=4, offers=2, test_groups=2,
                         map_groups=16),
    "new-queue6": Design("new-queue6", False, pool=3, depth=6, offers=2, test_groups=2,
                         map_groups=16),
    "new-pool2": Design("new-pool2", False, pool=2, depth=8, offers=2, test_groups=2,
                        map_groups=16),
    "new-pool2-map8": Design("new-pool2-map8", False, pool=2, depth=8, offers=2, test_groups=2,
                             map_groups=8),
}
MAKE_DESIGNS = ("frozen", "new")


# edge plans

def stripe_limits(part):
    guard_lo = STRIPE_COLUMNS * part - 1
    guard_hi = STRIPE_COLUMNS * part + STRIPE_COLUMNS
    first = 0 if part == 0 else guard_lo
    last = BIN_COLUMNS - 1 if part == PARTITIONS - 1 else guard_hi
    return first, last, guard_lo, guard_hi


def edge_plan(x, y, d, part, map_groups):
    """Halves of one edge in one partition, or None when it reaches no column."""
    first, last, guard_lo, guard_hi = stripe_limits(part)
    bins = vote_bins(x, y, d)
    low = min(bins[0][1], bins[-1][1])
    high = max(bins[0][1], bins[-1][1])
    if high < first or low > last:
        return None
    guard = low <= guard_lo <= high or low <= guard_hi <= high

    # owned steps and their words
    own_row = y >> 2
    steps = [None]
    for _, bc, br in bins:
        owned = 0 <= br < BIN_ROWS and br < own_row + WINDOW_ROWS and guard_lo < bc < guard_hi
        steps.append((bc, br) if owned else None)
    steps.append(None)

    def same_tile(a, b):
        return a is not None and b is not None and a[0] >> 1 == b[0] >> 1 and a[1] >> 1 == b[1] >> 1

    halves = []
    for half in range(2):
        banks = [[], [], [], []]
        marks = {}
        for k in range(8 * half + 1, 8 * half + 9):
            step = steps[k]
            if step is None or same_tile(steps[k - 1], step):
                continue
            words = [step]
            if same_tile(step, steps[k + 1]):
                words.append(steps[k + 1])
            bx = step[0] - STRIPE_COLUMNS * part
            by = step[1] % SLOTS
            tx = bx >> 1
            ty = by >> 1
            increment = 0
            for bc, br in words:
                lane = 2 * (br & 1) + (bc & 1)
                increment += 1 << (LANE_SHIFT * lane)
            address = ty << 4 | tx >> 2
            banks[(tx + 2 * ty) % 4].append((address, increment))
            group = tx >> 2 if map_groups == 16 else tx >> 3
            for _, br in words:
                slot = br % SLOTS
                marks[slot] = marks.get(slot, 0) | 1 << group
        count = sum(len(bank) for bank in banks)
        halves.append((banks, count, tuple(marks.items())))
    return guard, halves


# bank queue

def queue_vote(queue, address, increment):
    """Merge a vote into the waiting entry of its word, or append it; True on a merge."""
    target = None
    for entry in queue:
        if entry[3] and entry[0] == address:
            target = entry
            break
    if target is not None and not (target[2] + increment) & LANE_OVER:
        target[2] += increment
        return True

    # An appended vote takes over as the only mergeable entry of its word.
    if target is not None:
        target[3] = False
    queue.append([address, False, increment, True])
    return False


def queue_retire(queue, address):
    """Append a read-and-clear; no later vote merges past it."""
    for entry in queue:
        entry[3] = False
    queue.append([address, True, 0, False])


# partition

class Partition:
    """One rml_vote, cycle by cycle, as far as its rate goes."""

    def __init__(self, design):
        self.design = design
        self.frozen = design.frozen
        self.fifo = deque()
        self.credit_times = deque()
        self.input = None
        self.lookup = None
        self.window = None
        self.offset = None
        self.offset_half = 0
        self.slot = None
        self.slot_half = 0
        self.win_req = False
        self.win_row = 0
        self.win_flush = False
        self.row_any = False
        self.row_high = 0

        # pool places, oldest first: [banks, remaining, old]
        self.pool = []

        # bank queues: [address, retire, increment, mergeable]
        self.queues = [deque() for _ in range(BANKS)]
        self.returns = [deque() for _ in range(BANKS)]
        self.stage = [0] * BANKS
        self.credit = [STAGE_DEPTH] * BANKS

        # retire unit
        self.state = "idle"
        self.win_ack = False
        self.request_flush = False
        self.request_last = 0
        self.request_end = 0
        self.next_retire = 0
        self.e_border = WINDOW_ROWS
        self.has_edge = False
        self.ops = [deque() for _ in range(BANKS)]
        self.background = False
        self.slot_map = [0] * SLOTS
        self.previous_map = 0
        self.pending = None
        self.test = None
        self.test_step = 0
        self.steps_per_row = GROUPS // design.test_groups

        # candidates and end-of-frame messages for the collector
        self.now = 0
        self.frame = 0
        self.candidate_rows = {}
        self.events = []

        # counters
        self.window_waits = 0
        self.offset_waits = 0
        self.slot_stalls = 0
        self.merges = 0
        self.appends = 0
        self.retire_ops = 0
        self.queue_peak = 0

    def issued_groups(self, row_map):
        if self.design.map_groups == 16:
            return [g for g in range(GROUPS) if row_map >> g & 1]
        return [g for g in range(GROUPS) if row_map >> (g >> 1) & 1]

    def step_need(self, test):
        zero, groups, _ = test
        if zero:
            return 0, 0
        width = self.design.test_groups
        first = self.test_step * width
        taken = sum(1 for g in groups if first <= g < first + width)
        east = 0
        if self.test_step < self.steps_per_row - 1 and (first + width) in groups:
            east = 1
        return taken, taken + east

    def cycle(self, t):
        self.now = t
        frozen = self.frozen
        design = self.design
        queues = self.queues
        depth = design.depth

        # returned words reach the staging
        for b in range(BANKS):
            returns = self.returns[b]
            while returns and returns[0] <= t:
                returns.popleft()
                self.stage[b] += 1

        # peak test step
        step_go = False
        consumed = 0
        test = self.test
        if test is not None:
            consumed, need = self.step_need(test)
            step_go = all(count >= need for count in self.stage)
        test_start = test is None and self.pending is not None
        pending_free = self.pending is None or test_start

        # retire unit: row start
        state = self.state
        has_edge = self.has_edge
        voted_row = has_edge and self.next_retire < self.e_border
        border_row = has_edge and self.next_retire == self.e_border
        row_start = False
        row_map = 0
        if state == "start":
            if frozen:
                tested = voted_row or border_row
            elif voted_row:
                row_map = self.slot_map[self.next_retire % SLOTS]
                tested = row_map != 0 or self.previous_map != 0
            else:
                tested = border_row and self.previous_map != 0
            if tested:
                row_start = pending_free
            else:
                row_start = self.pending is None and test is None

        # retire operations offered to the banks
        busy = [False] * BANKS
        old_pending = [False] * BANKS
        if not frozen:
            for place in self.pool:
                if place[2]:
                    for b in range(BANKS):
                        if place[0][b]:
                            old_pending[b] = True
            in_request = self.win_req or state != "idle"
            for b in range(BANKS):
                busy[b] = in_request or bool(self.ops[b])
        issuing = (state == "issue") or (self.background and not frozen)
        retire_valid = [False] * BANKS
        if issuing:
            for b in range(BANKS):
                retire_valid[b] = bool(self.ops[b]) and not old_pending[b] and self.credit[b] > 0

        # raster: ready chain from the pool back to the FIFO
        pool_space = len(self.pool) < design.pool
        slot_advance = self.slot is not None and pool_space and not (
            frozen and self.win_req and self.slot[2][0])
        slot_ready = self.slot is None or slot_advance
        offset_step = self.offset is not None and slot_ready
        offset_ready = self.offset is None or (self.offset_half == 1 and offset_step)
        window = self.window
        request = False
        window_advance = False
        offset_load = False
        if window is not None:
            flush, row, plan = window
            needed = flush or not self.row_any or row > self.row_high
            if frozen:
                drained = self.offset is None and self.slot is None and not self.pool
                request = needed and drained and not self.win_req
                passing = not needed
            else:
                idle = (state == "idle" and not self.background and not self.win_ack)
                request = (needed and self.offset is None and self.slot is None and idle
                           and not self.win_req)
                passing = not needed and (not self.win_req or self.win_ack)
            if flush:
                window_advance = self.win_ack and self.win_flush
            elif passing:
                window_advance = plan is None or offset_ready
                offset_load = plan is not None and offset_ready
        window_ready = window is None or window_advance
        if window is not None and not window_advance:
            if needed or self.win_req:
                self.window_waits += 1
            else:
                self.offset_waits += 1
        if self.slot is not None and not slot_advance:
            self.slot_stalls += 1
        lookup_advance = self.lookup is not None and window_ready
        lookup_ready = self.lookup is None or lookup_advance
        input_advance = self.input is not None and lookup_ready
        msg_ready = self.input is None or input_advance
        popped = None
        if msg_ready and self.fifo and self.fifo[0][0] <= t:
            popped = self.fifo.popleft()[1]
            self.credit_times.append(t + CREDIT_DELAY)

        # offers from the pool and the retire unit
        counts = [len(queue) for queue in queues]
        pushes = [[] for _ in range(BANKS)]
        retire_push = [False] * BANKS
        if frozen:
            if self.win_req:
                for b in range(BANKS):
                    if retire_valid[b] and counts[b] < depth:
                        retire_push[b] = True
            else:
                for b in range(BANKS):
                    if counts[b] >= depth:
                        continue
                    for place in self.pool:
                        if place[0][b]:
                            pushes[b].append(place[0][b].pop(0))
                            place[1] -= 1
                            break
        else:
            for b in range(BANKS):
                if retire_valid[b]:
                    if counts[b] < depth:
                        retire_push[b] = True
                    continue
                room = 2 if counts[b] <= depth - 2 else (1 if counts[b] < depth else 0)
                room = min(room, design.offers)
                if room == 0:
                    continue
                for place in self.pool:
                    if busy[b] and not place[2]:
                        continue
                    items = place[0][b]
                    while items and room:
                        pushes[b].append(items.pop(0))
                        place[1] -= 1
                        room -= 1
                    if room == 0:
                        break

        # banks: pop the head, then take the offers
        for b in range(BANKS):
            queue = queues[b]
            if queue:
                head = queue.popleft()
                if head[1]:
                    self.returns[b].append(t + RETURN_DELAY)
            if retire_push[b]:
                queue_retire(queue, self.ops[b].popleft())
                self.credit[b] -= 1
                self.retire_ops += 1
                continue
            offers = pushes[b]
            if not offers:
                continue
            if frozen:
                for address, increment in offers:
                    queue.append([address, False, increment, False])
                    self.appends += 1
                continue
            if len(offers) == 2 and offers[0][0] == offers[1][0]:
                offers = [(offers[0][0], offers[0][1] + offers[1][1])]
                self.merges += 1
            for address, increment in offers:
                if queue_vote(queue, address, increment):
                    self.merges += 1
                else:
                    self.appends += 1
            if len(queue) > self.queue_peak:
                self.queue_peak = len(queue)

        # pool: free emptied places, then take the half from the slot stage
        if self.pool:
            self.pool = [place for place in self.pool if place[1] > 0]
        if slot_advance:
            banks, count, marks = self.slot[2][1][self.slot_half]
            if count:
                self.pool.append([[list(bank) for bank in banks], count, False])
            if not frozen:
                slot_map = self.slot_map
                for slot, bits in marks:
                    slot_map[slot] |= bits

        # raster registers
        ack = self.win_ack
        win_req = self.win_req
        if request:
            self.win_req = True
            self.win_row = window[1]
            self.win_flush = window[0]
            self.row_any = not window[0]
            self.row_high = 0 if window[0] else window[1]
            if not frozen:
                for place in self.pool:
                    place[2] = True
        elif ack:
            self.win_req = False
        if slot_ready:
            if self.offset is not None:
                self.slot = self.offset
                self.slot_half = self.offset_half
            else:
                self.slot = None
        if offset_load:
            self.offset = (window[0], window[1], window[2])
            self.offset_half = 0
        elif offset_step:
            if self.offset_half == 0:
                self.offset_half = 1
            else:
                self.offset = None
        if window_ready:
            self.window = self.lookup
        if lookup_ready:
            self.lookup = self.input
        if msg_ready:
            self.input = popped

        # staging and test registers
        if step_go:
            for b in range(BANKS):
                self.stage[b] -= consumed
                self.credit[b] += consumed
            steps = self.candidate_rows.get(test[2])
            if steps:
                for step in steps:
                    if step == self.test_step:
                        self.events.append((t + CANDIDATE_DELAY, False, test[2][0]))
        if test_start:
            self.test = self.pending
            self.test_step = 0
            self.pending = None
        elif step_go:
            self.test_step += 1
            if self.test_step == self.steps_per_row:
                self.test = None

        # retire unit registers
        self.win_ack = False
        self.retire_step(state, win_req, ack, row_start, row_map, voted_row, border_row)

    def retire_step(self, state, win_req, ack, row_start, row_map, voted_row, border_row):
        frozen = self.frozen
        if self.background and not any(self.ops):
            self.background = False
        if state == "idle":
            if win_req and not ack:
                self.request_flush = self.win_flush
                edge_last = self.win_row - 17
                if self.win_flush:
                    self.request_last = self.e_border
                    self.request_end = self.e_border + 1
                    wanted = self.has_edge
                else:
                    self.request_last = edge_last
                    self.request_end = self.win_row - 16
                    wanted = edge_last >= 0 and edge_last >= self.next_retire
                if wanted:
                    self.state = "start"
                elif self.win_flush:
                    self.state = "finish"
                else:
                    self.acknowledge()
        elif state == "start" and row_start:
            row = self.next_retire
            last = row == self.request_last
            if not voted_row and not border_row:
                self.next_retire = self.request_end
                self.previous_map = 0
                self.state = "finish"
            elif border_row:
                if frozen or self.previous_map:
                    self.pending = (True, (), (self.frame, row - 1))
                self.previous_map = 0
                self.row_done(last)
            else:
                if frozen:
                    groups = tuple(range(GROUPS))
                else:
                    groups = tuple(self.issued_groups(row_map))
                    self.slot_map[row % SLOTS] = 0
                    if row_map or self.previous_map:
                        self.pending = (row_map == 0, groups, (self.frame, row - 1))
                    self.previous_map = row_map
                if frozen:
                    self.pending = (False, groups, (self.frame, row - 1))
                pair = (row % SLOTS) >> 1
                for b in range(BANKS):
                    self.ops[b] = deque(pair << 4 | g for g in groups)
                if not frozen and last and not self.request_flush:
                    self.background = True
                    self.row_done(True)
                else:
                    self.state = "issue"
        elif state == "issue":
            if not any(self.ops):
                self.row_done(self.next_retire == self.request_last)
        elif state == "finish":
            if not self.request_flush:
                self.acknowledge()
            elif self.test is None and self.pending is None and not any(self.ops):
                self.acknowledge()
                self.events.append((self.now + CANDIDATE_DELAY, True, self.frame))
                self.frame += 1
                self.next_retire = 0
                self.e_border = WINDOW_ROWS
                self.has_edge = False
                self.previous_map = 0

    def row_done(self, last):
        self.next_retire += 1
        if not last:
            self.state = "start"
        elif self.request_flush:
            self.state = "finish"
        else:
            self.acknowledge()

    def acknowledge(self):
        self.win_ack = True
        self.state = "idle"
        if not self.request_flush:
            self.e_border = self.win_row + WINDOW_ROWS
            self.has_edge = True


# top

class Collector:
    """The top's candidate queue, scan and decode, as far as they hold the store."""

    def __init__(self, rows):
        self.rows = rows
        self.queue = deque()
        self.active = None
        self.state = "idle"
        self.word = 0
        self.last_word = 0
        self.phase = 0
        self.timer = 0
        self.eofs = {}
        self.arrivals = []

    def busy(self, frame):
        if self.active is not None and self.active[0] == frame:
            return True
        return any(entry[0] == frame for entry in self.queue)


class Store:
    def __init__(self):
        self.buffer = False
        self.count = 0
        self.frame = 0
        self.current_start = 0
        self.previous_start = 0
        self.previous_end = 0
        self.frame_open = False


def collector_cycle(collector, store, t):
    """One cycle of the collector; returns whether the store must not write."""
    if collector is None:
        return False

    # take one arrival a cycle
    push = None
    while collector.arrivals and collector.arrivals[0][0] <= t:
        _, eof, frame = collector.arrivals[0]
        if eof:
            collector.arrivals.pop(0)
            collector.eofs[frame] = collector.eofs.get(frame, 0) + 1
            continue
        if len(collector.queue) < COLLECT_QUEUE:
            collector.arrivals.pop(0)
            current = frame == store.frame
            start = store.current_start if current else store.previous_start
            guard = current or store.previous_start != store.previous_end
            push = [frame, start, guard]
        break

    # reads in this cycle and the overwrite hazard
    back = store.count - STORE_RECORDS
    read_macro = None
    if collector.state == "scan" and collector.phase == 0:
        read_macro = collector.word % 4
    hazard = any(entry[2] and entry[1] == back for entry in collector.queue)
    if collector.state != "idle" and collector.active[2] and collector.active[1] == back:
        hazard = True
    conflict = read_macro is not None and read_macro == (store.count >> 1) % 4
    hold = hazard or push is not None or conflict

    # frame completion
    for frame, count in list(collector.eofs.items()):
        if count == PARTITIONS and not collector.busy(frame):
            del collector.eofs[frame]
            store.frame_open = False

    # scan control
    state = collector.state
    if state == "idle" and collector.queue:
        entry = collector.queue.popleft()
        collector.active = entry
        end = store.count if entry[0] == store.frame else store.previous_end
        if end == entry[1]:
            collector.state = "drain"
            collector.timer = SCAN_DRAIN
        else:
            collector.state = "scan"
            collector.word = entry[1] >> 1
            collector.last_word = (end - 1) >> 1
            collector.phase = 0
    elif state == "scan":
        if collector.phase == 0:
            if collector.word == collector.last_word:
                collector.state = "drain"
                collector.timer = SCAN_DRAIN
            collector.word += 1
        collector.phase ^= 1
    elif state == "drain":
        collector.timer -= 1
        if collector.timer == 0:
            collector.state = "decode"
            collector.timer = DECODE_CYCLES
    elif state == "decode":
        collector.timer -= 1
        if collector.timer == 0:
            collector.state = "idle"
            collector.active = None
    if push is not None:
        collector.queue.append(push)
    return hold


def broadcast(design, messages, parts, limit=None, collector=None):
    """Send messages to the partitions against their credits; return send times.

    parts lists (partition, copies): a partition that stands for several
    identical ones is simulated once.
    """
    partitions = [Partition(design) for _ in parts]
    credits = [LINK_DEPTH] * len(parts)
    store = Store()
    sent = []
    index = 0
    t = 0
    limit = limit or 200 * len(messages) + 10000
    if collector is not None:
        for number, (part, _) in enumerate(parts):
            partitions[number].candidate_rows = collector.rows[part]
    while index < len(messages):
        if t > limit:
            raise RuntimeError(f"{design.name}: no progress by cycle {t}, "
                               f"{index} of {len(messages)} messages sent")

        # take credits back
        for number, partition in enumerate(partitions):
            times = partition.credit_times
            while times and times[0] <= t:
                times.popleft()
                credits[number] += 1

        # gather candidates and end-of-frame messages
        if collector is not None:
            for partition in partitions:
                if partition.events:
                    collector.arrivals.extend(partition.events)
                    partition.events = []
            collector.arrivals.sort()
        hold = collector_cycle(collector, store, t)

        # send when every partition has a credit and the store's write buffer is free
        buffer = store.buffer
        if buffer and not hold:
            store.buffer = False
            store.count += 1
        message = messages[index]
        if min(credits) > 0 and not buffer and not (message[0] and store.frame_open):
            for number, (part, _) in enumerate(parts):
                credits[number] -= 1
                if message[0]:
                    entry = (True, 0, None)
                else:
                    entry = (False, message[1], message[2][part])
                partitions[number].fifo.append((t + LINK_DELAY, entry))
            if message[0]:
                store.previous_end = store.count
                store.previous_start = store.current_start
                store.current_start = store.count
                store.frame += 1
                if collector is not None:
                    store.frame_open = True
            else:
                store.buffer = True
            sent.append(t)
            index += 1

        for partition in partitions:
            partition.cycle(t)
        t += 1
    return sent, partitions


def edge_messages(edges, map_groups):
    """Messages of an edge list (x, y, d), with a flush wherever y drops."""
    messages = []
    last_y = 0
    for x, y, d in edges:
        if y < last_y:
            messages.append((True, 0, None))
        last_y = y
        plans = [edge_plan(x, y, d, part, map_groups) for part in range(PARTITIONS)]
        messages.append((False, y >> 2, plans))
    return messages


def stream_parts(messages):
    """Partitions to simulate: each reached one, and one unreached for the rest."""
    reached = set()
    for message in messages:
        if not message[0]:
            reached.update(part for part in range(PARTITIONS) if message[2][part] is not None)
    parts = [(part, 1) for part in sorted(reached)]
    others = [part for part in range(PARTITIONS) if part not in reached]
    if others:
        parts.append((others[0], len(others)))
    return parts, others


def interval_x100(times, skip):
    if len(times) - skip < 2:
        raise ValueError("too few accepted edges to measure a rate")
    return round(100 * (times[-1] - times[skip]) / (len(times) - 1 - skip))


# streams

def line_edges(d, start, count=LINE_EDGES):
    """A straight line whose gradient has direction d, in raster order."""
    angle = 2 * math.pi * d / 128
    c = math.cos(angle)
    s = math.sin(angle)
    x0 = ORIGIN_X + start[0]
    y0 = ORIGIN_Y + start[1]
    edges = []
    for i in range(-(count // 2), count - count // 2):
        if abs(c) >= abs(s):
            x = x0 + round(-i * s / c)
            y = y0 + i
        else:
            x = x0 + i
            y = y0 + round(-i * c / s)
        edges.append((x, y, d))
    edges.sort(key=lambda edge: (edge[1], edge[0]))
    return edges


def bar_edges(d, start, bars, period, polarity, rows=BAR_ROWS):
    """Bars of width period / 2 across direction d, each a pair of opposite edges."""
    angle = 2 * math.pi * d / 128
    c = math.cos(angle)
    s = math.sin(angle)
    edges = []
    for line in range(2 * bars):
        offset = (line // 2) * period + (line % 2) * (period // 2)
        direction = d if (line + polarity) % 2 == 0 else (d + 64) % 128
        x0 = ORIGIN_X - bars * period // 2 + start[0]
        y0 = ORIGIN_Y + start[1]
        for i in range(rows):
            if abs(c) >= abs(s):
                x = x0 + round(offset / c) + round(-i * s / c)
                y = y0 + i
            else:
                x = x0 + i
                y = y0 + round(offset / s) + round(-i * c / s)
            edges.append((x, y, direction))
    edges = sorted(set(edges), key=lambda edge: (edge[1], edge[0]))
    return edges


def workload_edges(folder=WORKLOAD):
    """Port items of a case: (x, y, d), or None for a zero-gradient edge."""
    items = []
    for entry in edge_file_entries(read_hex(os.path.join(folder, "edges.hex"))):
        if entry[0] != "edge":
            continue
        x, y, gx, gy, polarity = unpack_edge(entry[1])
        d = normalize(gx, gy, polarity)
        items.append(None if d is None else (x, y, d))
    return items


def workload_candidates(design, folder=WORKLOAD):
    """Test steps that report a candidate, by partition, frame and row."""
    config = Config(*read_hex(os.path.join(folder, "config.hex")))
    entries = edge_file_entries(read_hex(os.path.join(folder, "edges.hex")))
    result = simulate(config, entries)
    rows = [{} for _ in range(PARTITIONS)]
    for candidate in result.candidates:
        part = candidate.part
        step = ((candidate.bc - STRIPE_COLUMNS * part) >> 3) // design.test_groups
        rows[part].setdefault((candidate.frame, candidate.br), []).append(step)
    return rows


def port_times(items, sent, flushes):
    """Acceptance times at the edge port, through the input buffer of the top."""
    leave = []
    send = iter(sent)
    last = 0
    for item, flush in zip(items, flushes):
        if item is None:
            leave.append(last)
            continue
        if flush:
            next(send)
        last = next(send)
        leave.append(last)
    accepted = []
    for number in range(len(items)):
        at = accepted[-1] + 1 if accepted else 0
        if number >= PORT_BUFFER:
            at = max(at, leave[number - PORT_BUFFER] + 1)
        accepted.append(at)
    return accepted


# runs

def run_workload(design):
    items = workload_edges()
    edges = [item for item in items if item is not None]
    flushes = []
    last_y = 0
    for item in items:
        flush = item is not None and item[1] < last_y
        if item is not None:
            last_y = item[1]
        flushes.append(flush)
    parts = [(part, 1) for part in range(PARTITIONS)]
    messages = edge_messages(edges, design.map_groups)
    collector = Collector(workload_candidates(design))
    sent, partitions = broadcast(design, messages, parts, collector=collector)
    accepted = port_times(items, sent, flushes)
    return interval_x100(accepted, 0), partitions


def run_stream(design, messages, skip=START_UP, unreached_only=False):
    parts, others = stream_parts(messages)
    if unreached_only:
        if not others:
            raise ValueError("the stream reaches every partition")
        parts = [(others[0], len(others))]
    sent, _ = broadcast(design, messages, parts)
    return interval_x100(sent, skip)


BAR_COUNTS = (2, 4, 8)
BAR_PERIODS = (8, 16, 32)


def bar_variants(reduced):
    if reduced:
        return [(4, 16, 0), (4, 16, 1), (8, 8, 0)]
    return [(bars, period, polarity) for bars in BAR_COUNTS for period in BAR_PERIODS
            for polarity in (0, 1)]


def job_list(design_names, quick):
    """Streams to run: every design on the start subset, the first two on every start."""
    names = tuple(design_names)
    full = tuple(name for name in names if name in MAKE_DESIGNS)
    if quick:
        directions = sorted(set(range(0, 128, 8)) | {0, 112, 14, 50, 96, 119})
        starts = [(number, STARTS[number], names) for number in QUICK_STARTS]
    else:
        directions = range(128)
        starts = [(number, start, names if number in SUBSET else full)
                  for number, start in enumerate(STARTS)]
    jobs = [("workload", None, None, None, names)]
    for d in directions:
        for number, start, run_names in starts:
            if run_names:
                jobs.append(("line", d, number, start, run_names))
    for d in ((0, 32, 64, 96) if quick else directions):
        review = d in (0, 64) and not quick
        numbers = SUBSET[::4] if review else BAR_STARTS
        for number in numbers:
            for variant in bar_variants(not review):
                jobs.append(("bars", d, number, (STARTS[number], variant), names))
    return jobs


def run_job(job):
    """Run one stream on every design named; line streams also give the unreached figure."""
    kind, d, number, start, names = job
    results = []
    if kind == "workload":
        for name in names:
            figure, _ = run_workload(DESIGNS[name])
            results.append(((name, kind, d, number, start), figure))
        return results
    if kind == "line":
        edges = line_edges(d, start)
    else:
        position, (bars, period, polarity) = start
        edges = bar_edges(d, position, bars, period, polarity)
    messages = {}
    for name in names:
        design = DESIGNS[name]
        if design.map_groups not in messages:
            messages[design.map_groups] = edge_messages(edges, design.map_groups)
        stream = messages[design.map_groups]
        results.append(((name, kind, d, number, start), run_stream(design, stream)))
        if kind == "line":
            figure = run_stream(design, stream, unreached_only=True)
            results.append(((name, "unreached", d, number, start), figure))
    return results


# report

CLASSES = (("workload", "marker workload"), ("line", "straight line"),
           ("bars", "bars in one stripe"), ("unreached", "partition not reached"))


def start_name(start):
    return f"({ORIGIN_X + start[0]}, {ORIGIN_Y + start[1]})"


def job_place(job):
    _, kind, d, _, start = job
    if kind == "workload":
        return "-"
    if kind == "bars":
        position, (bars, period, polarity) = start
        return (f"d {d} at {start_name(position)}, {bars} bars every {period} px,"
                f" polarity {polarity}")
    return f"d {d} at {start_name(start)}"


def summarize(results):
    """Figures by design and class: mean, worst and its place, directions over the limit."""
    table = {}
    for job, figure in results:
        name, kind = job[0], job[1]
        table.setdefault((name, kind), []).append((job, figure))
    summary = {}
    for (name, kind), rows in table.items():
        worst_job, worst = max(rows, key=lambda row: row[1])
        by_direction = {}
        for job, figure in rows:
            if job[2] is not None and figure > by_direction.get(job[2], (0, None))[0]:
                by_direction[job[2]] = (figure, job)
        over = sorted(d for d, (figure, _) in by_direction.items() if figure > LIMIT_X100)
        mean = sum(figure for _, figure in rows) / len(rows)
        summary[(name, kind)] = (mean, worst, job_place(worst_job), over, by_direction, len(rows))
    return summary


def summary_table(summary, names):
    lines = [f"{'design':18} {'class':22} {'runs':>5} {'mean':>6} {'worst':>6}"
             f" {'over 400':>8}  worst at"]
    for name in names:
        for kind, title in CLASSES:
            if (name, kind) not in summary:
                continue
            mean, worst, place, over, _, runs = summary[(name, kind)]
            count = "-" if kind == "workload" else str(len(over))
            lines.append(f"{name:18} {title:22} {runs:5d} {mean:6.0f} {worst:6d}"
                         f" {count:>8}  {place}")
    return lines


def bench_list(summary, name, kind, count=12):
    """Worst directions of a class for the bench, the listed directions included."""
    if (name, kind) not in summary:
        return []
    by_direction = summary[(name, kind)][4]
    ranked = sorted(by_direction, key=lambda d: -by_direction[d][0])
    listed = {0, 112} | set(FIVE_UPDATE_DIRECTIONS) | ({64} if kind == "bars" else set())
    chosen = sorted((set(ranked[:count]) | listed) & set(by_direction))
    lines = [f"{name}, {kind}: direction, worst figure, where"]
    for d in chosen:
        figure, job = by_direction[d]
        lines.append(f"  {d:3d} {figure:6d}  {job_place(job)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Partition rate model")
    parser.add_argument("--quick", action="store_true", help="a subset of directions and starts")
    parser.add_argument("--designs", default=",".join(DESIGNS),
                        help="comma-separated designs: " + ", ".join(DESIGNS))
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--output", default=OUTPUT)
    args = parser.parse_args()

    names = [name for name in args.designs.split(",") if name]
    for name in names:
        if name not in DESIGNS:
            print(f"unknown design {name}")
            return 2
        DESIGNS[name].check()

    # run every job
    jobs = job_list(names, args.quick)
    print(f"rate model: {len(jobs)} streams on {', '.join(names)}"
          f"{' (quick)' if args.quick else ''} on {args.processes} processes")
    begin = time.time()
    results = []
    with multiprocessing.Pool(args.processes) as pool:
        for number, result in enumerate(pool.imap_unordered(run_job, jobs, chunksize=4), 1):
            results.extend(result)
            if number % 1000 == 0:
                print(f"  {number} of {len(jobs)} streams, {time.time() - begin:.0f} s")
    print(f"  {len(jobs)} streams, {len(results)} runs in {time.time() - begin:.0f} s")

    # tables, with ties broken in job order
    results.sort(key=lambda row: (row[0][0], row[0][1], row[0][2] or 0, row[0][3] or 0,
                                  str(row[0][4])))
    summary = summarize(results)
    lines = summary_table(summary, names)
    for name in names:
        for kind in ("line", "bars"):
            listing = bench_list(summary, name, kind)
            if listing:
                lines += [""] + listing
    # the start subset against every start, for the designs run on both
    if not args.quick:
        subset = [(job, figure) for job, figure in results
                  if job[0] in MAKE_DESIGNS and job[1] in ("line", "unreached")
                  and job[3] in SUBSET]
        reduced = summarize(subset)
        lines += ["", "start subset against all 64 starts (worst, directions over 400):"]
        for key in sorted(reduced):
            full = summary[key]
            lines.append(f"  {key[0]:8} {key[1]:10} subset {reduced[key][1]:4d}"
                         f" {len(reduced[key][3]):3d}   all {full[1]:4d} {len(full[3]):3d}")
    os.makedirs(args.output, exist_ok=True)
    stem = "rate" if set(names) == set(DESIGNS) else "rate_" + "_".join(names)
    path = os.path.join(args.output, stem + ("_quick.txt" if args.quick else ".txt"))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(path.replace(".txt", "_runs.txt"), "w") as handle:
        for job, figure in results:
            handle.write(f"{job[0]} {job[1]} {figure} {job_place(job)}\n")
    print("\n".join(summary_table(summary, names)))
    print(f"tables in {path}")

    failed = [name for name in names if not name.startswith("frozen")
              and any(summary.get((name, kind), (0, 0))[1] > LIMIT_X100 for kind, _ in CLASSES)]
    if failed:
        print("over 400 in some class: " + ", ".join(failed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
