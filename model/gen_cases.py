#!/usr/bin/env python3
"""poulton-rml test case generator"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rml_model as rml  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_ROOT = os.path.join(ROOT, "tests", "cases")

# edges of each rate frame that the bench leaves out before it measures
RATE_START_EDGES = 32

# Bounds behind the timing check: records that the top can take between an
# edge and the arrival of the candidate that it triggers, and the cycles of
# one collector scan (at most one record is accepted a cycle).
PIPELINE_RECORDS = 64
SCAN_CYCLES = 2100
QUEUE_DEPTH = 8


class CaseError(Exception):
    pass


# edges

def gradient(angle, magnitude, polarity):
    vx = round(magnitude * math.cos(angle))
    vy = round(magnitude * math.sin(angle))
    return (vx, vy) if polarity else (-vx, -vy)


def ring_pixels(cx, cy, radius):
    pixels = []
    for y in range(math.floor(cy - radius - 1), math.ceil(cy + radius + 2)):
        for x in range(math.floor(cx - radius - 1), math.ceil(cx + radius + 2)):
            if abs(math.hypot(x - cx, y - cy) - radius) < 0.5 and 0 <= x < 2048 and 0 <= y < 4096:
                pixels.append((x, y))
    return pixels


def marker_edges(cx, cy, radii, inner_polarity, rng, target=None):
    """Ring edges of one marker, with alternating polarity, thinned to about target."""
    rings = [ring_pixels(cx, cy, radius) for radius in radii]
    total = sum(len(pixels) for pixels in rings)
    keep = 1.0 if target is None else min(1.0, target / total)
    edges = []
    for number, pixels in enumerate(rings):
        polarity = inner_polarity ^ (number & 1)
        for x, y in pixels:
            if rng.random() >= keep:
                continue
            angle = math.atan2(cy - y, cx - x) + rng.uniform(-0.004, 0.004)
            gx, gy = gradient(angle, rng.uniform(200, 1000), polarity)
            edges.append((x, y, gx, gy, polarity))
    return edges


def line_edge(x, y, d, polarity, rng):
    """An edge whose vote direction is exactly d."""
    angle = 2 * math.pi * d / 128
    for _ in range(20):
        gx, gy = gradient(angle + rng.uniform(-0.002, 0.002), rng.uniform(300, 1000), polarity)
        if rml.normalize(gx, gy, polarity) == d:
            return (x, y, gx, gy, polarity)
    raise CaseError(f"no gradient found for direction {d}")


def rosette_edges(cx, cy, radius, count, polarity, rng):
    """count edges of one ring, spread evenly by angle, each pointing at (cx, cy)."""
    pixels = sorted(ring_pixels(cx, cy, radius), key=lambda p: math.atan2(p[1] - cy, p[0] - cx))
    if len(pixels) < count:
        raise CaseError(f"ring at ({cx}, {cy}) has {len(pixels)} pixels in the image, not {count}")
    offset = rng.random()
    edges = []
    for number in range(count):
        x, y = pixels[int((number + offset) * len(pixels) / count)]
        angle = math.atan2(cy - y, cx - x) + rng.uniform(-0.004, 0.004)
        gx, gy = gradient(angle, rng.uniform(200, 1000), polarity)
        edges.append((x, y, gx, gy, polarity))
    return edges


def clutter_edges(count, x_range, y_range, keep_out, rng):
    """Random edges, none within keep_out (cx, cy, distance) circles."""
    edges = []
    taken = set()
    attempts = 0
    while len(edges) < count:
        attempts += 1
        if attempts > 50 * count + 1000:
            raise CaseError("no room for clutter edges")
        x = rng.randrange(*x_range)
        y = rng.randrange(*y_range)
        if (x, y) in taken:
            continue
        if any(math.hypot(x - cx, y - cy) < distance for cx, cy, distance in keep_out):
            continue
        taken.add((x, y))
        polarity = rng.randrange(2)
        gx, gy = gradient(rng.uniform(0, 2 * math.pi), rng.uniform(200, 1000), polarity)
        edges.append((x, y, gx, gy, polarity))
    return edges


# case assembly

class Marker:
    def __init__(self, frame, cx, cy, radii, inner_polarity, tolerance=1):
        self.frame = frame
        self.cx = cx
        self.cy = cy
        self.radii = radii
        self.inner_polarity = inner_polarity
        self.tolerance = tolerance


class Case:
    def __init__(self, name, config, seed):
        self.name = name
        self.config = config
        self.rng = random.Random(seed)
        self.frames = []
        self.frame_ends = []
        self.markers = []
        self.max_idle = 0
        self.result = None
        self.rates = None
        self.entries = None
        self.notes = []

        # The store never overwrites a record in a queued range, so records of
        # the next frame stay out of a previous frame's range. A case that
        # tests this hold sets the flag and checks its own timing.
        self.next_frame_held = False

        # A case for the partition bench alone, whose candidates the top may
        # check against a range that depends on timing.
        self.partition_only = False

    def new_frame(self, end="drop"):
        """Start a frame; end is how it finishes: drop, flush or flush_drop."""
        self.frames.append([])
        self.frame_ends.append(end)
        return len(self.frames) - 1

    def add_marker(self, frame, cx, cy, radii, inner_polarity=0, target=200, tolerance=1):
        edges = marker_edges(cx, cy, radii, inner_polarity, self.rng, target)
        self.frames[frame].extend(edges)
        marker = Marker(frame, cx, cy, radii, inner_polarity, tolerance)
        marker.edges = edges
        self.markers.append(marker)
        return edges

    def add_edges(self, frame, edges):
        self.frames[frame].extend(edges)

    def build(self):
        entries = []
        last_y = None
        for number, edges in enumerate(self.frames):
            ordered = sorted(edges, key=lambda edge: (edge[1], edge[0]))
            if number > 0 and ordered:
                end = self.frame_ends[number - 1]
                if end in ("drop", "flush_drop") and not ordered[0][1] < last_y:
                    raise CaseError(f"{self.name}: frame {number} does not start with a drop of y")
            if ordered and ordered[-1][1] >> 2 > rml.BIN_ROWS - 1 - rml.WINDOW_ROWS:
                raise CaseError(f"{self.name}: frame {number} reaches bin row "
                                f"{ordered[-1][1] >> 2}, where a flush would retire past the image")
            for edge in ordered:
                idle = self.rng.randint(0, self.max_idle) if self.max_idle else 0
                entries.append(("edge", rml.pack_edge(*edge), idle))
            if ordered:
                last_y = ordered[-1][1]
            if self.frame_ends[number] in ("flush", "flush_drop") or number == len(self.frames) - 1:
                entries.append(("flush",))
        self.entries = entries
        self.result = rml.simulate(self.config, entries)
        return self.result

    def expect(self, condition, message):
        if not condition:
            raise CaseError(f"{self.name}: {message}")

    # expectation helpers

    def marker_candidates(self, marker):
        bc = int(marker.cx) >> 2
        br = int(marker.cy) >> 2
        return [c for c in self.result.candidates if c.frame == marker.frame
                and abs(c.bc - bc) <= marker.tolerance and abs(c.br - br) <= marker.tolerance]

    def check_markers(self):
        """Every designed marker gives exactly one candidate and one valid record."""
        for marker in self.markers:
            found = self.marker_candidates(marker)
            where = f"marker at ({marker.cx}, {marker.cy}) in frame {marker.frame}"
            self.expect(len(found) == 1, f"{where} gives {len(found)} candidates")
            candidate = found[0]
            self.expect(candidate.valid, f"{where} does not decode: {candidate.boundaries}")
            self.expect(len(candidate.boundaries) == len(marker.radii),
                        f"{where} has {len(candidate.boundaries)} boundaries, "
                        f"not {len(marker.radii)}")
            self.expect(candidate.boundaries[0][0] == marker.inner_polarity,
                        f"{where} has the wrong inner polarity")
            for (_, radial), radius in zip(candidate.boundaries, marker.radii):
                self.expect(abs(radial - (radius - 1) // 2) <= 2,
                            f"{where} boundary at bin {radial} for radius {radius}")

    def check_only_markers(self, extra=0):
        expected = len(self.markers) + extra
        self.expect(len(self.result.candidates) == expected,
                    f"{len(self.result.candidates)} candidates, expected {expected}")

    def check_timing(self):
        """Fail when a legal timing of the design could change a result."""
        if self.partition_only:
            return
        result = self.result
        frames = result.frames
        ordered = sorted(result.candidates, key=lambda c: (c.trigger, c.frame, c.br, c.bc))
        finish = []
        limit = []
        for number, candidate in enumerate(ordered):
            frame = frames[candidate.frame]
            enqueue = candidate.trigger + PIPELINE_RECORDS
            waiting = [j for j in range(number) if finish[j] > candidate.trigger]
            if len(waiting) >= QUEUE_DEPTH:
                enqueue = max(enqueue, finish[waiting[len(waiting) - QUEUE_DEPTH]])
                # queued candidates hold the store, which bounds the write count
                held = max(min(limit[j] for j in waiting[k:k + QUEUE_DEPTH])
                           for k in range(len(waiting) - QUEUE_DEPTH + 1))
                enqueue = min(enqueue, max(held, candidate.trigger + PIPELINE_RECORDS))
            previous = finish[-1] if finish else 0
            finish.append(max(enqueue, previous) + SCAN_CYCLES)
            low_first = max(frame.start, candidate.trigger - rml.STORE_RECORDS)
            low_last = max(frame.start, enqueue - rml.STORE_RECORDS)
            limit.append(low_last + rml.STORE_RECORDS)

            # records that a legal timing may add to the scan or take from it
            doubtful = list(range(low_first, min(low_last, frame.end)))
            if not candidate.at_flush:
                doubtful += range(max(low_first, candidate.trigger), frame.end)
            if candidate.frame + 1 < len(frames) and not self.next_frame_held:
                following = frames[candidate.frame + 1]
                doubtful += range(following.start, following.end)
            for index in doubtful:
                if rml.support_bin(result.records[index], candidate.bc, candidate.br,
                                   self.config.dist_tol) is not None:
                    raise CaseError(
                        f"{self.name}: record {index} may or may not support candidate "
                        f"({candidate.bc}, {candidate.br}) of frame {candidate.frame}")

    # output

    def write(self):
        folder = os.path.join(CASE_ROOT, self.name)
        os.makedirs(folder, exist_ok=True)
        result = self.result
        rml.write_hex(os.path.join(folder, "config.hex"), list(self.config.values()), 32)
        words = []
        for entry in self.entries:
            if entry[0] == "flush":
                words.append(rml.FLUSH_IDLE << 48)
            else:
                words.append(entry[2] << 48 | entry[1])
        rml.write_hex(os.path.join(folder, "edges.hex"), words, 64)
        rml.write_hex(os.path.join(folder, "markers.hex"), result.markers, 64)
        rml.write_hex(os.path.join(folder, "bcast.hex"),
                      [flush << 32 | record for flush, record in result.broadcast], 33)
        for part in range(rml.PARTITIONS):
            rml.write_hex(os.path.join(folder, f"cands_p{part}.hex"),
                          [eof << 28 | word for eof, word in result.links[part]], 29)
        rml.write_hex(os.path.join(folder, "stats.hex"), result.stats, 32)
        rml.write_hex(os.path.join(folder, "dropped.hex"), self.dropped(), 16)
        if self.rates is not None:
            rml.write_hex(os.path.join(folder, "rates.hex"), self.rates, 16)

    def model_rates(self):
        """The rate model's interval x100 of each frame, after the bench's start-up; 0 where too short."""
        import rate_model
        design = rate_model.DESIGNS["new"]
        rates = []
        for frame in self.result.frames:
            edges = [(x, y, d) for x, y, d, _, _ in self.result.records[frame.start:frame.end]]
            if len(edges) - RATE_START_EDGES < 18:
                rates.append(0)
                continue
            messages = rate_model.edge_messages(edges, design.map_groups)
            rates.append(rate_model.run_stream(design, messages, skip=RATE_START_EDGES))
        self.rates = rates

    def dropped(self):
        """stat_dropped of each partition after the case, wrapping at 16 bits."""
        counts = [0] * rml.PARTITIONS
        for x, y, d, _, _ in self.result.records:
            for part, count in enumerate(rml.edge_votes(x, y, d)[1]):
                counts[part] += count
        if sum(counts) != self.result.stats[5]:
            raise CaseError(f"{self.name}: partition drops add up to {sum(counts)}, "
                            f"not STAT_DROPPED {self.result.stats[5]}")
        return [count & 0xFFFF for count in counts]

    def summary(self):
        result = self.result
        flushes = sum(flush for flush, _ in result.broadcast)
        return (f"{self.name:11} entries {len(self.entries):6d}  records {len(result.records):6d}"
                f"  frames {flushes:2d}  candidates {len(result.candidates):3d}"
                f"  markers {len(result.markers):3d}  "
                + " ".join(f"{name[5:].lower()}={value}"
                           for name, value in zip(rml.STAT_NAMES, result.stats)))


# cases

def bin_centre(position):
    return 4 * (position >> 2) + 2


def case_workload():
    case = Case("workload", rml.Config(threshold=40), seed=101)
    layouts = [
        [(240, 180, (17, 23, 35, 41), 0), (702, 330, (21, 33, 39, 51, 57), 1),
         (1150, 150, (17, 29, 41), 1), (1790, 260, (25, 31, 43, 49, 61, 63), 0)],
        [(430, 210, (19, 31, 37, 49, 55, 63), 1), (1020, 120, (17, 23, 29), 0),
         (1400, 300, (23, 35, 47, 53), 0), (1930, 140, (17, 29, 41, 53, 59), 1)],
        [(130, 290, (21, 27, 39, 45), 1), (640, 110, (17, 29, 35, 47, 59), 0),
         (1282, 250, (19, 25, 37, 49, 61), 1), (1660, 130, (17, 23, 35), 0)],
    ]
    keep_out_all = [[(bin_centre(cx), bin_centre(cy), 72) for cx, cy, _, _ in layout]
                    for layout in layouts]
    for number, layout in enumerate(layouts):
        frame = case.new_frame("drop")
        for cx, cy, radii, polarity in layout:
            case.add_marker(frame, bin_centre(cx), bin_centre(cy), radii, polarity, target=200)

        # clutter kept away from this frame's and the neighbouring frames' centres
        keep_out = list(keep_out_all[number])
        if number > 0:
            keep_out += keep_out_all[number - 1]
        if number + 1 < len(layouts):
            keep_out += keep_out_all[number + 1]
        case.add_edges(frame, clutter_edges(1400, (0, 2048), (20, 420), keep_out, case.rng))
        case.add_edges(frame, [(case.rng.randrange(2048), case.rng.randrange(20, 420), 0, 0,
                                case.rng.randrange(2)) for _ in range(12)])
    case.build()
    case.check_markers()
    case.check_only_markers()

    # one marker votes inside stripe 0 alone, guard columns included
    marker = case.markers[0]
    columns = set()
    for x, y, gx, gy, polarity in marker.edges:
        votes, _ = rml.edge_votes(x, y, rml.normalize(gx, gy, polarity))
        columns.update(bc for bc, _ in votes)
    case.expect(max(columns) < rml.STRIPE_COLUMNS - 1, "the stripe marker votes outside stripe 0")
    return case


def case_directions():
    case = Case("directions", rml.Config(), seed=202)
    case.max_idle = 3
    frame = case.new_frame()
    for number in range(128 * 16):
        d = number % 128
        offset = number // 128
        bin_column = number * 37 % 512
        bin_row = case.rng.randrange(8, 248)
        x = 4 * bin_column + offset % 4
        y = 4 * bin_row + offset // 4
        case.add_edges(frame, [line_edge(x, y, d, case.rng.randrange(2), case.rng)])
    for _ in range(8):
        case.add_edges(frame, [(case.rng.randrange(2048), case.rng.randrange(32, 960), 0, 0, 1)])
    case.build()
    covered = {(d, x % 4, y % 4) for x, y, d, _, _ in case.result.records}
    case.expect(len(covered) == 128 * 16, f"{len(covered)} direction and offset pairs, not 2048")
    case.expect(case.result.stats[1] == 8, "zero-gradient edges are not all dropped")
    return case


def frame_counts(case, frame_number):
    frame = case.result.frames[frame_number]
    counts = {}
    for x, y, d, _, _ in case.result.records[frame.start:frame.end]:
        for key in rml.edge_votes(x, y, d)[0]:
            counts[key] = min(255, counts.get(key, 0) + 1)
    return counts


def tie_lines(frame_edges, rng, row, column, repeats):
    """Diagonal lines through bins (row + 1, column - 1) and (row, column), direction 112."""
    for reach in range(1, 16):
        for _ in range(repeats):
            start_column = column - 1 - reach
            start_row = row + 1 + reach
            x = 4 * start_column + rng.randrange(4)
            y = 4 * start_row + rng.randrange(4)
            frame_edges.append(line_edge(x, y, 112, rng.randrange(2), rng))


def case_boundaries():
    case = Case("boundaries", rml.Config(), seed=303)
    case.max_idle = 2
    frame = case.new_frame()
    case.add_marker(frame, 512, 202, (15, 27, 39), 0, tolerance=1)
    case.add_marker(frame, 4 * 255 + 2, 402, (17, 29, 41, 47), 1, tolerance=1)
    case.add_marker(frame, 4 * 384 + 2, 602, (13, 25, 31), 0, tolerance=1)
    tie_row = 220
    lines = []
    tie_lines(lines, case.rng, tie_row, 128, 3)
    case.add_edges(frame, lines)
    case.build()
    case.check_markers()
    case.check_only_markers(extra=1)

    # the diagonal tie across the boundary
    counts = frame_counts(case, 0)
    east = counts.get((128, tie_row), 0)
    west = counts.get((127, tie_row + 1), 0)
    case.expect(east == west and east >= case.config.threshold, f"tie counts {east} and {west}")
    tie = [c for c in case.result.candidates if abs(c.br - tie_row) <= 2]
    case.expect(len(tie) == 1 and (tie[0].bc, tie[0].br) == (128, tie_row),
                f"tie gives {[(c.bc, c.br) for c in tie]}")
    case.notes.append(f"tie at rows {tie_row}/{tie_row + 1}: count {east}")
    return case


def case_plateau():
    case = Case("plateau", rml.Config(threshold=40), seed=404)
    case.max_idle = 1
    frame = case.new_frame()

    # 1 by 2 tie: a marker centred 1 px west of the edge between bins (100, 60) and (101, 60)
    tie_row, tie_column = 60, 100
    case.add_marker(frame, 4 * tie_column + 3, 4 * tie_row + 2, (15, 27, 39), 1, target=180)

    # saturated 2 by 2 plateau: a dense marker centred on a bin corner
    plateau_row, plateau_column = 150, 300
    case.add_marker(frame, 4 * plateau_column + 4, 4 * plateau_row + 4, (13, 25, 37, 49), 0,
                    target=900)
    case.build()

    # top up the east bin with lines from the east that end in it
    counts = frame_counts(case, 0)
    west = counts.get((tie_column, tie_row), 0)
    east = counts.get((tie_column + 1, tie_row), 0)
    case.expect(west >= east, f"tie marker favours the east bin ({west} and {east})")
    extra = []
    for _ in range(west - east):
        x = 4 * (tie_column + 17) + case.rng.randrange(4)
        extra.append(line_edge(x, 4 * tie_row + case.rng.randrange(4), 64, 1, case.rng))
    case.add_edges(frame, extra)
    case.build()

    counts = frame_counts(case, 0)
    west = counts.get((tie_column, tie_row), 0)
    east = counts.get((tie_column + 1, tie_row), 0)
    case.expect(west == east, f"tie counts {west} and {east}")
    plateau = sorted(key for key, value in counts.items() if value == 255)
    case.expect(plateau == [(plateau_column, plateau_row), (plateau_column, plateau_row + 1),
                            (plateau_column + 1, plateau_row), (plateau_column + 1, plateau_row + 1)],
                f"plateau bins {plateau}")
    case.check_markers()
    case.check_only_markers()
    tie = case.marker_candidates(case.markers[0])[0]
    case.expect((tie.bc, tie.br) == (tie_column, tie_row), "tie candidate is not the west bin")
    top = case.marker_candidates(case.markers[1])[0]
    case.expect((top.bc, top.br, top.count) == (plateau_column, plateau_row, 255),
                "plateau candidate is not its north-west corner")
    case.notes.append(f"tie count {west}, plateau of {len(plateau)} bins at 255")
    return case


def case_frames():
    case = Case("frames", rml.Config(), seed=505)
    case.max_idle = 2

    # frame 0: a marker in the last 68 px, found only at the flush
    frame = case.new_frame("drop")
    case.add_marker(frame, 300, 150, (15, 27, 39), 0)
    case.add_marker(frame, 1300, 202, (13, 19, 31, 43), 1)
    case.add_marker(frame, 900, 420, (15, 21, 33), 1)
    last_marker_y = 420

    # frame 1: ended by a software flush, then a drop of y (one flush)
    frame = case.new_frame("flush_drop")
    case.add_marker(frame, 600, 120, (17, 29, 41), 1)
    case.add_marker(frame, 1700, 240, (15, 21, 33), 0)

    # frame 2: many candidates
    crowd = [(130, 150), (430, 150), (730, 150), (1030, 150), (1330, 150), (1630, 150),
             (1930, 150), (280, 330), (880, 330), (1480, 330)]
    frame = case.new_frame("drop")
    for number, (cx, cy) in enumerate(crowd):
        case.add_marker(frame, cx, cy, (13, 25, 37), number & 1, target=170)

    # frame 3: three edges, away from every centre
    frame = case.new_frame("drop")
    case.add_edges(frame, [line_edge(1180, 250, 3, 1, case.rng), line_edge(1190, 252, 70, 0, case.rng),
                           line_edge(2040, 250, 100, 1, case.rng)])

    # frame 4: the same centres again, with the parity of frame 2
    frame = case.new_frame("flush")
    for number, (cx, cy) in enumerate(crowd):
        case.add_marker(frame, cx, cy, (13, 25, 37), (number + 1) & 1, target=170)
    case.build()
    case.check_markers()
    case.check_only_markers()

    result = case.result
    case.expect(sum(flush for flush, _ in result.broadcast) == 5, "frames do not give five flushes")
    case.expect(result.frames[0].end - result.frames[0].start < 4096, "frame 0 is too long")
    late = case.marker_candidates(case.markers[2])[0]
    case.expect(late.at_flush, "the late marker is found before the flush")
    case.expect(result.records[result.frames[0].end - 1][1] - last_marker_y < 68,
                "the late marker is not in the last 68 px")
    case.expect(result.frames[2].parity == result.frames[4].parity, "frames 2 and 4 differ in parity")
    case.expect(all(frame.end - frame.start < 4096 for frame in result.frames), "a frame is too long")
    case.expect(result.frames[3].end - result.frames[3].start == 3, "frame 3 does not hold three edges")
    return case


def case_ring64():
    case = Case("ring64", rml.Config(), seed=606)
    case.max_idle = 1
    frame = case.new_frame()
    case.add_marker(frame, 4 * 200 + 2, 4 * 80, (27, 39, 51, 63), 0, target=220)
    case.build()
    case.check_markers()
    case.check_only_markers()
    candidate = case.marker_candidates(case.markers[0])[0]
    case.expect(candidate.boundaries[-1][1] >= 30, "the 64 px boundary is missing")
    case.expect(case.result.stats[5] > 0, "no vote is dropped by the window rule")
    return case


def case_crowded():
    case = Case("crowded", rml.Config(threshold=40), seed=707)
    frame = case.new_frame()
    centre_y = 4 * 110 + 2
    centres = [(100 + 205 * number, centre_y) for number in range(10)]
    for number, (cx, cy) in enumerate(centres):
        case.add_marker(frame, cx, cy, (9, 19, 29), number & 1, target=180)
    keep_out = [(cx, cy, 72) for cx, cy in centres]

    # band rows up to the trigger row, so that the markers are the oldest records in range
    band_top = centre_y - 32
    trigger_y = centre_y + 70
    band_size = 3960 - sum(len(frame_edges) for frame_edges in [case.frames[frame]])
    case.add_edges(frame, clutter_edges(band_size, (0, 2048), (band_top, trigger_y), keep_out,
                                        case.rng))
    case.add_edges(frame, clutter_edges(400, (0, 2048), (40, band_top - 40), keep_out, case.rng))
    case.add_edges(frame, clutter_edges(700, (0, 2048), (trigger_y, trigger_y + 160), keep_out,
                                        case.rng))
    case.build()
    case.check_markers()
    case.check_only_markers()

    result = case.result
    first = min(c.trigger for c in result.candidates)
    oldest = first - rml.STORE_RECORDS
    marker_start = min(index for index, record in enumerate(result.records)
                       if record[1] >= centre_y - 30 and
                       any(math.hypot(record[0] - cx, record[1] - cy) < 31 for cx, cy in centres))
    case.expect(result.frames[0].end > 4096, "the frame is not longer than 4,096 edges")
    case.expect(0 < marker_start - oldest < 400,
                f"the oldest marker record is {marker_start - oldest} records into the range")
    case.notes.append(f"trigger at record {first}, oldest marker record {marker_start - oldest} "
                      "into the range")
    return case


def bin_counts(edges):
    """Counts that a list of edges leaves in the accumulator."""
    counts = {}
    for x, y, gx, gy, polarity in edges:
        d = rml.normalize(gx, gy, polarity)
        if d is None:
            continue
        for key in rml.edge_votes(x, y, d)[0]:
            counts[key] = min(255, counts.get(key, 0) + 1)
    return counts


def case_seams():
    threshold = 16
    case = Case("seams", rml.Config(threshold=threshold, ring_min=8, min_rings=1), seed=808)
    case.max_idle = 1
    expected = []
    traps = []
    for number in range(32):
        frame = case.new_frame("drop")
        rng = case.rng

        # Even frames start with one edge voting straight down, in bin row 0
        # or 4, and jump to a ring one vote short of the threshold in the slot
        # of that edge's vote in row 8 or 17.
        if number % 2 == 0:
            part = (number // 4 + 2) % 4
            trap_column = 128 * part + 20 + 3 * (number // 4)
            first_row, trap_row = (0, 40) if number % 4 == 0 else (4, 49)
            first = line_edge(4 * trap_column + 1, 4 * first_row + 1, 32, rng.randrange(2), rng)
            trap = rosette_edges(4 * trap_column + 2, 4 * trap_row + 2, 13, threshold + 8,
                                 rng.randrange(2), rng)
            while bin_counts([first] + trap).get((trap_column, trap_row), 0) > threshold - 1:
                trap.pop(max(index for index, edge in enumerate(trap)
                             if (trap_column, trap_row) in bin_counts([edge])))
            case.add_edges(frame, [first] + trap)
            traps.append((frame, first, trap_column, trap_row))

        # Rings on both sides of each stripe seam, one side stronger, and on the
        # outer columns. The row steps through every slot.
        row = 990 - 29 * number
        centre_y = 4 * row + 2
        polarity = number % 2
        for column in (0, 511):
            case.add_edges(frame, rosette_edges(4 * column + 2, centre_y, 13, 20, polarity, rng))
            expected.append((frame, column, row))
        for seam in (1, 2, 3):
            west = 128 * seam - 1
            west_strong = (number + seam) % 2 == 0
            for column, strong in ((west, west_strong), (west + 1, not west_strong)):
                case.add_edges(frame, rosette_edges(4 * column + 2, centre_y, 13, 32 if strong else 16,
                                                    polarity, rng))
            expected.append((frame, west if west_strong else west + 1, row))

        # four peaks in one group of eight columns, two columns apart
        if number < 8:
            base = 128 * (number % 4) + 56 + number // 4
            for column in range(base, base + 8, 2):
                case.add_edges(frame, rosette_edges(4 * column + 2, centre_y, 13, 20, polarity, rng))
                expected.append((frame, column, row))

        # The first edge of the seam rows votes straight up, so its top vote
        # lies in row e - 16, and a ring one vote short shares that row's slot.
        # In odd frames it is the first edge of the frame.
        up_column = 128 * ((number // 2 + 3) % 4) + 90 + 2 * (number // 8)
        up = line_edge(4 * up_column + 1, 4 * (row - 5) + 1, 96, rng.randrange(2), rng)
        top_row = row - 21 + 32
        ring = rosette_edges(4 * up_column + 2, 4 * top_row + 2, 13, threshold + 8, rng.randrange(2), rng)
        while bin_counts(case.frames[frame] + [up] + ring).get((up_column, top_row), 0) > threshold - 1:
            ring.pop(max(index for index, edge in enumerate(ring)
                         if (up_column, top_row) in bin_counts([edge])))
        case.add_edges(frame, [up] + ring)
        traps.append((frame, up, up_column, top_row))
    case.build()

    result = case.result
    found = sorted((c.frame, c.bc, c.br) for c in result.candidates)
    case.expect(found == sorted(expected),
                f"candidates differ from the design: extra {sorted(set(found) - set(expected))}, "
                f"missing {sorted(set(expected) - set(found))}")

    # a vote left in its slot by a row that was never retired would make a candidate
    for frame, first, column, row in traps:
        counts = frame_counts(case, frame)
        x, y, gx, gy, polarity = first
        for bc, br in rml.edge_votes(x, y, rml.normalize(gx, gy, polarity))[0]:
            counts[(bc, br + 32)] = min(255, counts.get((bc, br + 32), 0) + 1)
        peaks = [(bc, br) for br, bc, _ in rml.peak_candidates(counts, threshold)]
        case.expect((column, row) in peaks, f"the trap of frame {frame} would stay below the threshold")

    # two candidates in a row from bin rows 512 and up on every link, to fill both receive entries
    for part in range(rml.PARTITIONS):
        words = [word for eof, word in result.links[part] if not eof]
        high = [word >> 9 & 0x3FF >= 512 for word in words]
        case.expect(any(high[i] and high[i + 1] for i in range(len(high) - 1)),
                    f"partition {part} sends no two candidates in a row from bin rows 512 and up")
    case.notes.append(f"{len(expected)} candidates in 32 frames, rows {990 - 29 * 31} to 990")
    return case


def case_guard_slots():
    threshold = 10
    case = Case("guard_slots", rml.Config(threshold=threshold, ring_min=8, min_rings=1), seed=809)
    case.max_idle = 1
    expected = []

    # Each row slot takes, at every seam, the pair of rings that seams puts
    # there with the other side stronger, so that each guard count of every
    # slot decides a candidate on both sides.
    seams_slot = {(990 - 29 * number) % 32: number for number in range(32)}
    for number in range(32):
        frame = case.new_frame("drop")
        row = 960 - 29 * number
        centre_y = 4 * row + 2
        seams_number = seams_slot[row % 32]
        for seam in (1, 2, 3):
            west = 128 * seam - 1
            west_strong = (seams_number + seam) % 2 != 0
            for column, strong in ((west, west_strong), (west + 1, not west_strong)):
                case.add_edges(frame, rosette_edges(4 * column + 2, centre_y, 13, 24 if strong else 12,
                                                    number % 2, case.rng))
            expected.append((frame, west if west_strong else west + 1, row))
    case.build()

    found = sorted((c.frame, c.bc, c.br) for c in case.result.candidates)
    case.expect(found == sorted(expected),
                f"candidates differ from the design: extra {sorted(set(found) - set(expected))}, "
                f"missing {sorted(set(expected) - set(found))}")
    case.notes.append(f"{len(expected)} candidates in 32 frames, one row in each slot")
    return case


def case_store_wrap():
    case = Case("store_wrap", rml.Config(threshold=40), seed=1001)
    centre_y = bin_centre(402)
    columns = (90, 245, 400, 560, 745, 900, 1200, 1560, 1680, 1800, 1920)
    centres = [(bin_centre(x), centre_y) for x in columns]
    late = (bin_centre(300), bin_centre(122))
    early = [(bin_centre(x), bin_centre(150)) for x in (200, 600, 1000, 1400, 1800)]
    keep_out = [(cx, cy, 72) for cx, cy in centres + [late] + early]

    # Frame 0 moves the collector's queue on by five entries. With the RTL's
    # arbitration the candidate of frame 2 then takes the last entry and the
    # frame 1 candidate behind it the first, where a hold that misses one
    # entry shows. The expected records do not depend on the order.
    frame = case.new_frame("drop")
    for number, (cx, cy) in enumerate(early):
        case.add_marker(frame, cx, cy, (13, 25, 37), number & 1, target=120)

    # frame 1: clutter, then a row of markers that is found only at the flush
    frame = case.new_frame("drop")
    case.add_edges(frame, clutter_edges(2200, (0, 2048), (40, 328), keep_out, case.rng))
    for number, (cx, cy) in enumerate(centres):
        case.add_marker(frame, cx, cy, (13, 25, 37), number & 1, target=120)

    # Frame 2 starts with a marker that becomes a candidate while frame 1's
    # candidates still wait. Rosettes at frame 1's centres follow, in the part
    # of frame 2 that may only be written once frame 1's ranges are done.
    frame = case.new_frame("flush")
    case.add_marker(frame, late[0], late[1], (13, 25, 37), 1, target=170)
    case.add_edges(frame, clutter_edges(600, (0, 2048), (196, 328), keep_out, case.rng))
    rosettes = []
    for number, (cx, cy) in enumerate(centres):
        rosettes += rosette_edges(cx, cy, 13, 20, number & 1, case.rng)
    case.add_edges(frame, rosettes)
    case.next_frame_held = True
    case.build()
    case.check_markers()
    case.check_only_markers()

    result = case.result
    first, second = result.frames[1], result.frames[2]
    length = first.end - first.start
    case.expect(3300 <= length < rml.STORE_RECORDS, f"frame 1 holds {length} records")
    waiting = [c for c in result.candidates if c.frame == 1]
    case.expect(all(c.at_flush for c in waiting), "a frame 1 candidate is found before the flush")
    latest = [c for c in result.candidates if c.frame == 2][0]
    case.expect(latest.trigger - second.start + PIPELINE_RECORDS < rml.STORE_RECORDS - length,
                "the frame 2 candidate comes after the store is held")

    # every rosette record would overwrite a frame 1 record, and adds to its candidate's support
    rosette_start = min(index for index in range(second.start, second.end)
                        if any(math.hypot(result.records[index][0] - cx,
                                          result.records[index][1] - cy) < 14
                               for cx, cy in centres))
    case.expect(rosette_start - first.start >= rml.STORE_RECORDS,
                "a rosette record lands outside frame 1's ring positions")
    for candidate in waiting:
        seen = result.records[first.start:first.end] + result.records[rosette_start:second.end]
        _, support = rml.collect(seen, candidate.bc, candidate.br, case.config.dist_tol)
        case.expect(support > candidate.support,
                    f"the rosettes do not support candidate ({candidate.bc}, {candidate.br})")
    case.notes.append(f"frame 1 {length} records, frame 2 candidate at record {latest.trigger}, "
                      f"rosettes from record {rosette_start}")
    return case


def guard_stale(counts, threshold, slot):
    """Candidates when one row slot's guard counts are never cleared."""
    found = set()
    for part in range(rml.PARTITIONS):
        low, high = rml.partition_columns(part)
        guards = [column for column in (low, high) if column // rml.STRIPE_COLUMNS != part]
        seen = dict(counts)
        for column in guards:
            total = 0
            for br in range(slot, rml.BIN_ROWS, 32):
                total = min(255, total + counts.get((column, br), 0))
                if total:
                    seen[(column, br)] = total
        for br, bc, _ in rml.peak_candidates(seen, threshold):
            if bc // rml.STRIPE_COLUMNS == part:
                found.add((bc, br))
    return found


def case_guard_reuse():
    threshold = 16
    case = Case("guard_reuse", rml.Config(threshold=threshold, ring_min=8, min_rings=1), seed=1002)
    case.max_idle = 1
    frame = case.new_frame()
    slot = 16

    # Strong rings leave counts in a guard column in rows 48 and 112, weaker
    # peaks next to that column follow in rows 80 and 144 of the same slot.
    for seam in (1, 2, 3):
        west = 128 * seam - 1
        for stale_column, stale_row, peak_column, peak_row in ((west, 48, west + 1, 80),
                                                                (west + 1, 112, west, 144)):
            case.add_edges(frame, rosette_edges(4 * stale_column + 2, 4 * stale_row + 2, 13, 48,
                                                seam & 1, case.rng))
            case.add_edges(frame, rosette_edges(4 * peak_column + 2, 4 * peak_row + 2, 13, 24,
                                                seam & 1, case.rng))
    case.build()

    found = {(c.bc, c.br) for c in case.result.candidates}
    for seam in (1, 2, 3):
        west = 128 * seam - 1
        for expected in ((west, 48), (west + 1, 80), (west + 1, 112), (west, 144)):
            case.expect(expected in found, f"no candidate at {expected}")
    case.expect(len(found) == 12, f"{len(found)} candidates, expected 12")

    # each peak next to a guard column would be lost if the guard slot kept its counts
    stale = guard_stale(frame_counts(case, 0), threshold, slot)
    for seam in (1, 2, 3):
        west = 128 * seam - 1
        for lost in ((west + 1, 80), (west, 144)):
            case.expect(lost not in stale, f"a stale guard count does not hide the peak at {lost}")
    case.notes.append(f"{len(found)} candidates, rows 48 to 144 of slot {slot}")
    return case


# rate streams

# Directions whose worst start position puts 5 updates in one bank (bank map sweep)
WORST_DIRECTIONS = (8, 9, 10, 11, 14, 50, 53, 54, 55, 56, 73, 74, 75, 78, 94, 95, 96, 97, 98,
                    114, 117, 118, 119)
LINE_TOP = 100
LINE_ROWS = 320
LINE_COLUMNS = 512
WORST_LINE_EDGES = 128


def line_pixels(x0, y0, d, length):
    """Pixels of the straight line through (x0, y0) across vote direction d, y from y0 down."""
    angle = 2 * math.pi * d / 128
    along_x = -math.sin(angle)
    along_y = math.cos(angle)
    if abs(along_y) >= abs(along_x):
        pixels = [(x0 + round(step * along_x / along_y), y0 + step) for step in range(length)]
    else:
        pixels = [(x0 + step, y0 + round(step * along_y / along_x)) for step in range(length)]
    top = min(y for _, y in pixels)
    return sorted(((x, y - top + y0) for x, y in pixels), key=lambda p: (p[1], p[0]))


def busiest_load(x, y, d):
    """Busiest bank's word updates for one edge, with the chosen bank map."""
    words = set()
    for bc, br in rml.edge_votes(x, y, d)[0]:
        words.add((bc % rml.STRIPE_COLUMNS >> 1, br % 32 >> 1))
    loads = [0] * 4
    for tx, ty in words:
        loads[(tx + 2 * ty) % 4] += 1
    return max(loads)


def worst_line(d, centre_x, length=None):
    """The line of direction d near centre_x whose edges load one bank most."""
    angle = 2 * math.pi * d / 128
    steep = abs(math.cos(angle)) >= abs(math.sin(angle))
    if length is None:
        length = LINE_ROWS if steep else LINE_COLUMNS
    best = None
    for offset_x in range(8):
        for offset_y in range(8):
            x0 = centre_x + offset_x - (0 if steep else length // 2)
            pixels = line_pixels(x0, LINE_TOP + offset_y, d, length)
            shift = 0
            if steep:
                shift = centre_x - pixels[len(pixels) // 2][0]
                shift -= shift % 8
            pixels = [(x + shift, y) for x, y in pixels]
            loads = [busiest_load(x, y, d) for x, y in pixels[:96]]
            score = (sum(loads), loads.count(5))
            if best is None or score > best[0]:
                best = (score, pixels)
    return best[1]


def line_frames(case, lines):
    """One frame for each line, ended by a drop of y where the next line starts higher."""
    for number, (d, pixels) in enumerate(lines):
        following = lines[number + 1][1] if number + 1 < len(lines) else None
        frame = case.new_frame("drop" if following and following[0][1] < pixels[-1][1] else "flush")
        case.add_edges(frame, [line_edge(x, y, d, 1, case.rng) for x, y in pixels])


def model_line(d, start, count=LINE_ROWS, centre=768):
    """The rate model's line of direction d: count edges centred on (centre, 400) plus start."""
    angle = 2 * math.pi * d / 128
    c = math.cos(angle)
    s = math.sin(angle)
    pixels = []
    for i in range(-(count // 2), count - count // 2):
        if abs(c) >= abs(s):
            pixels.append((centre + start[0] + round(-i * s / c), 400 + start[1] + i))
        else:
            pixels.append((centre + start[0] + i, 400 + start[1] + round(-i * c / s)))
    return sorted(pixels, key=lambda p: (p[1], p[0]))


def model_bars(d, start, bars, period, polarity, rows=64, centre=768):
    """The rate model's bars across direction d, each a pair of opposite edges."""
    angle = 2 * math.pi * d / 128
    c = math.cos(angle)
    s = math.sin(angle)
    edges = set()
    x0 = centre - bars * period // 2 + start[0]
    y0 = 400 + start[1]
    for line in range(2 * bars):
        offset = (line // 2) * period + (line % 2) * (period // 2)
        direction = d if (line + polarity) % 2 == 0 else (d + 64) % 128
        for i in range(rows):
            if abs(c) >= abs(s):
                x = x0 + round(offset / c) + round(-i * s / c) if abs(c) > 1e-9 else x0 + offset
                y = y0 + i
            else:
                x = x0 + i
                y = y0 + round(offset / s) + round(-i * c / s)
            edges.add((x, y, direction))
    return sorted(edges, key=lambda edge: (edge[1], edge[0]))


# worst lines and bars of the rate model for the changed design, with their starts
MODEL_LINES = ((112, (7, 2)), (80, (0, 0)), (48, (7, 2)), (16, (1, 5)), (119, (4, 0)), (14, (0, 0)))
MODEL_BARS = ((32, (1, 1), 8, 8, 0), (96, (0, 0), 4, 16, 0), (0, (1, 1), 4, 16, 0))


def case_rate_lines():
    case = Case("rate_lines", rml.Config(), seed=909)
    vertical = [(200, LINE_TOP + step) for step in range(LINE_ROWS)]
    lines = [(0, vertical), (112, worst_line(112, 768))]
    lines += [(d, model_line(d, start)) for d, start in MODEL_LINES]
    line_frames(case, lines)
    case.build()
    case.model_rates()
    case.check_only_markers()

    # the vertical line reaches stripe 0 alone
    frame = case.result.frames[0]
    columns = {bc for x, y, d, _, _ in case.result.records[frame.start:frame.end]
               for bc, _ in rml.edge_votes(x, y, d)[0]}
    case.expect(max(columns) < rml.STRIPE_COLUMNS - 1, "the vertical line votes outside stripe 0")
    return case


def case_rate_worst():
    case = Case("rate_worst", rml.Config(), seed=910)
    lines = [(d, worst_line(d, 768, WORST_LINE_EDGES)) for d in WORST_DIRECTIONS]
    line_frames(case, lines)
    case.build()
    case.model_rates()
    case.check_only_markers()
    for d, pixels in lines:
        fives = sum(busiest_load(x, y, d) == 5 for x, y in pixels)
        case.expect(fives > 0, f"the line of direction {d} has no edge with 5 updates in one bank")
    case.notes.append(f"{len(lines)} lines, " + " ".join(
        f"{d}:{sum(busiest_load(x, y, d) == 5 for x, y in pixels)}" for d, pixels in lines))
    return case


def case_rate_bars():
    case = Case("rate_bars", rml.Config(threshold=40), seed=911)

    # four vertical bars 16 px wide in stripe 1
    frame = case.new_frame("flush")
    edges = []
    for y in range(LINE_TOP, LINE_TOP + 160):
        for left in (560, 640, 720, 800):
            edges.append(line_edge(left, y, 0, 1, case.rng))
            edges.append(line_edge(left + 16, y, 64, 1, case.rng))
    case.add_edges(frame, edges)

    # the rate model's worst bars, each set in a frame of its own
    for d, start, bars, period, polarity in MODEL_BARS:
        frame = case.new_frame("flush")
        case.add_edges(frame, [line_edge(x, y, direction, 1, case.rng)
                               for x, y, direction in model_bars(d, start, bars, period, polarity)])
    case.build()
    case.model_rates()
    case.check_only_markers()
    columns = {bc for x, y, d, _, _ in case.result.records for bc, _ in rml.edge_votes(x, y, d)[0]}
    case.expect(min(columns) >= rml.STRIPE_COLUMNS and max(columns) < 2 * rml.STRIPE_COLUMNS - 1,
                "the bars vote outside stripe 1")
    return case

def case_rate_west():
    # the rate model's worst lines and bars again, inside stripe 0
    case = Case("rate_west", rml.Config(threshold=40), seed=913)
    lines = [(d, model_line(d, start, centre=256)) for d, start in MODEL_LINES[:3]]
    line_frames(case, lines)
    for d, start, bars, period, polarity in MODEL_BARS:
        frame = case.new_frame("flush")
        case.add_edges(frame, [line_edge(x, y, direction, 1, case.rng)
                               for x, y, direction in model_bars(d, start, bars, period, polarity,
                                                                 centre=256)])
    case.build()
    case.model_rates()
    case.check_only_markers()
    columns = {bc for x, y, d, _, _ in case.result.records for bc, _ in rml.edge_votes(x, y, d)[0]}
    case.expect(max(columns) < rml.STRIPE_COLUMNS - 1, "the west streams vote outside stripe 0")
    return case


def case_backlog():
    case = Case("backlog", rml.Config(threshold=40), seed=912)
    frame = case.new_frame("flush")

    # markers in the west half of stripe 1, their edges back to back with a line
    centres = [(bin_centre(640), bin_centre(180)), (bin_centre(760), bin_centre(300)),
               (bin_centre(620), bin_centre(400))]
    for number, (cx, cy) in enumerate(centres):
        case.add_marker(frame, cx, cy, (15, 27, 39), number & 1, target=150)

    # Lines of two directions that put 5 updates in one bank run through the
    # same rows in the east half, so that the banks' queues back up while the
    # ring edges vote. Their rays point east, away from every centre.
    for d, centre_x in ((8, 850), (119, 870)):
        pixels = worst_line(d, centre_x, 320)
        case.add_edges(frame, [line_edge(x, y, d, 1, case.rng) for x, y in pixels])
    case.build()
    case.check_markers()
    case.check_only_markers()
    columns = {bc for x, y, d, _, _ in case.result.records for bc, _ in rml.edge_votes(x, y, d)[0]}
    case.expect(min(columns) >= rml.STRIPE_COLUMNS and max(columns) < 2 * rml.STRIPE_COLUMNS - 1,
                "the case votes outside stripe 1")
    fives = sum(busiest_load(x, y, d) == 5 for x, y, d, _, _ in case.result.records)
    case.notes.append(f"{len(case.result.records)} records, {fives} edges with 5 updates in one bank")
    return case


def case_late_votes():
    threshold = 16
    case = Case("late_votes", rml.Config(threshold=threshold, ring_min=8, min_rings=1), seed=913)
    frame = case.new_frame("flush")

    # A 45 degree line through stripe 1, back to back, votes up and east. The
    # 16th vote of the last edge of bin row e lands in row e - 16, which
    # retires as the next edge enters row e + 1, while the banks still work
    # through the line's backlog.
    d = 112
    pixels = line_pixels(560, 100, d, 320)
    line = [line_edge(x, y, d, 1, case.rng) for x, y in pixels]
    case.add_edges(frame, line)

    # a rosette on the top vote of the last edge of some rows
    expected = []
    for row in (50, 62, 74, 86):
        last = max((edge for edge in line if edge[1] >> 2 == row), key=lambda edge: edge[1])
        top = rml.edge_votes(last[0], last[1], d)[0][-1]
        case.expect(top[1] == row - 16, f"the top vote of row {row} lands in row {top[1]}")
        case.add_edges(frame, rosette_edges(4 * top[0] + 2, 4 * top[1] + 2, 13, 20, row & 1, case.rng))
        expected.append(top)
    case.build()

    found = sorted((c.bc, c.br) for c in case.result.candidates)
    case.expect(found == sorted(expected), f"candidates {found}, expected {sorted(expected)}")
    counts = frame_counts(case, 0)
    line_counts = bin_counts(line)
    for bc, br in expected:
        case.expect(line_counts.get((bc, br), 0) > 0, f"the line gives no vote at ({bc}, {br})")
    case.notes.append("candidates " + " ".join(f"({bc}, {br}) {counts[(bc, br)]}" for bc, br in expected))
    return case


def group_g1_ray(column, row, d, rng):
    """An edge of direction d whose first half-edge votes in bin (column, row) from the group
    to its west, and whose second half-edge stays out of that row in the bin's group."""
    group = column >> 3
    for dy in range(-20, 21):
        for dx in range(-12, 0):
            x = 4 * column + dx * 4 + rng.randrange(4)
            y = 4 * row + dy + rng.randrange(4)
            if y < 0:
                continue
            steps = rml.vote_bins(x, y, d)
            first = [(bc, br) for k, bc, br in steps if k <= 8]
            second = [(bc, br) for k, bc, br in steps if k > 8]
            if ((column, row) in first and first[0][0] >> 3 == group - 1
                    and all(bc >> 3 == group - 1 or bc >> 3 == group for bc, _ in first)
                    and not any(br == row and bc >> 3 == group for bc, br in second)):
                return line_edge(x, y, d, 1, rng)
    raise CaseError(f"no ray of direction {d} reaches ({column}, {row}) from the west group")


def case_map_marks():
    threshold = 8
    case = Case("map_marks", rml.Config(threshold=threshold), seed=914)
    frame = case.new_frame("flush")

    # A peak whose votes all come from half-edges that start in the group to
    # its west, one in every row slot and every stripe. Its group is marked
    # only through the second group of those halves, and the groups of the
    # rows around it differ, so no other half marks it.
    expected = []
    for number in range(32):
        row = 40 + 29 * number
        for part in range(rml.PARTITIONS):
            group = 1 + (5 * number + 3 * part) % 14
            column = 128 * part + 8 * group + 1
            for d in (12, 116):
                edge = group_g1_ray(column, row, d, case.rng)
                case.add_edges(frame, [edge] * 5)
            expected.append((column, row))
    case.build()
    found = {(c.bc, c.br) for c in case.result.candidates}
    missing = [(bc, br) for bc, br in expected
               if not any((bc + step, br) in found and (bc + step) >> 3 == bc >> 3 for step in (-1, 0))]
    case.expect(not missing, f"no candidate in the group at crossings {missing}")
    case.notes.append(f"{len(found)} candidates, {len(expected)} crossings")
    return case


def case_line_counts():
    case = Case("line_counts", rml.Config(threshold=3), seed=915)
    case.partition_only = True

    # The worst lines of rate_worst and rate_lines, with a threshold so low
    # that the ridges of every line give candidates, so that one vote more
    # or less in a backed-up bank changes a candidate.
    lines = [(d, worst_line(d, 768, WORST_LINE_EDGES)) for d in WORST_DIRECTIONS]
    lines += [(d, model_line(d, start, WORST_LINE_EDGES)) for d, start in MODEL_LINES]
    line_frames(case, lines)
    case.build()
    columns = {bc for x, y, d, _, _ in case.result.records for bc, _ in rml.edge_votes(x, y, d)[0]}
    case.expect(min(columns) >= rml.STRIPE_COLUMNS and max(columns) < 2 * rml.STRIPE_COLUMNS - 1,
                "the lines vote outside stripe 1")
    case.expect(len(case.result.candidates) >= 10 * len(lines),
                f"{len(case.result.candidates)} candidates for {len(lines)} lines")
    case.notes.append(f"{len(case.result.candidates)} candidates in {len(lines)} frames")
    return case


def lone_edges(count, first_row, rng):
    """count edges whose votes stay apart: 34 bins between neighbours, 3 rows lower each."""
    edges = []
    for number in range(count):
        column = 8 + 34 * (number % 15)
        row = first_row + 3 * number
        d = rng.randrange(128)
        edges.append(line_edge(4 * column + rng.randrange(4), 4 * row + rng.randrange(4), d,
                               rng.randrange(2), rng))
    return edges


def case_flush_backlog():
    # With RING_MIN 255 and MIN_RINGS 0 every candidate gives a record
    case = Case("flush_backlog", rml.Config(threshold=1, ring_min=255, min_rings=0), seed=1201)

    # a busy frame, then five empty frames, each ended by a software flush
    frame = case.new_frame("flush")
    case.add_edges(frame, lone_edges(60, 20, case.rng))
    for _ in range(5):
        case.new_frame("flush")

    # a short frame whose records show the parity after the six flushes
    frame = case.new_frame("flush")
    case.add_edges(frame, lone_edges(5, 40, case.rng))
    case.build()

    result = case.result
    flushes = sum(flush for flush, _ in result.broadcast)
    case.expect(flushes == 7, f"{flushes} flushes, not 7")
    busy = [c for c in result.candidates if c.frame == 0]
    last = [c for c in result.candidates if c.frame == 6]
    case.expect(len(busy) >= 60, f"the busy frame gives {len(busy)} candidates")
    case.expect(last and all(c.valid for c in result.candidates), "a candidate gives no record")
    case.notes.append(f"{len(busy)} candidates in the busy frame, {len(last)} in the last, "
                      f"last frame parity {result.frames[6].parity}")
    return case


def case_flush_drop():
    case = Case("flush_drop", rml.Config(threshold=1, ring_min=255, min_rings=0), seed=1202)

    # a busy frame ended by a drop of y, then four software flushes
    frame = case.new_frame("drop")
    case.add_edges(frame, lone_edges(60, 80, case.rng))
    frame = case.new_frame("flush")
    case.add_edges(frame, lone_edges(1, 20, case.rng))
    for _ in range(3):
        case.new_frame("flush")
    frame = case.new_frame("flush")
    case.add_edges(frame, lone_edges(5, 40, case.rng))
    case.build()

    result = case.result
    flushes = sum(flush for flush, _ in result.broadcast)
    case.expect(flushes == 6, f"{flushes} flushes, not 6")
    case.expect(all(c.valid for c in result.candidates), "a candidate gives no record")
    case.notes.append(f"{len(result.candidates)} candidates, last frame parity {result.frames[5].parity}")
    return case


def case_long_frame():
    case = Case("long_frame", rml.Config(threshold=40), seed=1203)
    frame = case.new_frame("flush")

    # One marker and clutter in each band of 400 rows, about 1,100 edges a band
    bands = 10
    centres = []
    for band in range(bands):
        top = 20 + 400 * band
        cx = bin_centre(200 + (band * 733) % 1600)
        cy = bin_centre(top + 200)
        case.add_marker(frame, cx, cy, (13, 25, 37), band & 1, target=200)
        centres.append((cx, cy))
    keep_out = [(cx, cy, 72) for cx, cy in centres]
    for band in range(bands):
        top = 20 + 400 * band
        marker_edges_count = len(case.markers[band].edges)
        case.add_edges(frame, clutter_edges(1100 - marker_edges_count, (0, 2048), (top, top + 400),
                                            keep_out, case.rng))
    case.build()
    case.check_markers()
    case.check_only_markers()

    result = case.result
    length = result.frames[0].end - result.frames[0].start
    case.expect(length > 2 * rml.STORE_RECORDS, f"the frame holds {length} records")
    whole = [c for c in result.candidates if c.trigger - PIPELINE_RECORDS > rml.STORE_RECORDS]
    case.expect(len(whole) >= 6, f"{len(whole)} candidates come after the store is full")
    case.notes.append(f"{length} records, {len(result.candidates)} candidates, "
                      f"{len(whole)} of them with the whole store in range")
    return case


CASES = (case_workload, case_directions, case_boundaries, case_plateau, case_frames,
         case_ring64, case_crowded, case_seams, case_guard_slots, case_store_wrap, case_guard_reuse,
         case_rate_lines, case_rate_worst, case_rate_bars, case_rate_west, case_backlog, case_late_votes, case_map_marks,
         case_line_counts, case_flush_backlog, case_flush_drop, case_long_frame)
CASE_NAMES = [builder.__name__[5:] for builder in CASES]


def main():
    selected = sys.argv[1:]
    failures = 0
    for builder in CASES:
        name = builder.__name__[5:]
        if selected and name not in selected:
            continue
        print(f"gen_cases: building {name}", flush=True)
        try:
            case = builder()
            case.check_timing()
        except CaseError as error:
            print(f"gen_cases: ERROR {error}")
            failures += 1
            continue
        case.write()
        print("gen_cases: " + case.summary())
        for note in case.notes:
            print(f"gen_cases:   {note}")
    if failures:
        print(f"gen_cases: {failures} case(s) failed their own expectations")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
