#!/usr/bin/env python3
"""poulton-rml reference model"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_tables import CORDIC_ANGLES, STEP_TABLE, UNIT_TABLE  # noqa: E402

BIN_COLUMNS = 512
BIN_ROWS = 1024
STRIPE_COLUMNS = 128
PARTITIONS = 4
VOTE_STEPS = 16
WINDOW_ROWS = 16
STORE_RECORDS = 4096
SEQUENCE_MODULO = 8192
RADIAL_BINS = 32
RADIUS_LIMIT = 64 * 128

CONFIG_NAMES = ("PEAK_THRESHOLD", "DIST_TOL", "RING_MIN", "MIN_RINGS", "CODE_SPLIT")
CONFIG_RESET = (24, 3, 4, 3, 3)
CONFIG_WIDTHS = (8, 4, 8, 4, 5)
STAT_NAMES = ("STAT_EDGES", "STAT_ZERO", "STAT_CANDIDATES", "STAT_MARKERS",
              "STAT_REJECTED", "STAT_DROPPED")


class Config:
    def __init__(self, threshold=24, dist_tol=3, ring_min=4, min_rings=3, code_split=3):
        self.threshold = threshold
        self.dist_tol = dist_tol
        self.ring_min = ring_min
        self.min_rings = min_rings
        self.code_split = code_split

    def values(self):
        return (self.threshold, self.dist_tol, self.ring_min, self.min_rings, self.code_split)


# edge input record

def pack_edge(x, y, gx, gy, polarity):
    return ((x & 0x7FF) | (y & 0xFFF) << 11 | (gx & 0xFFF) << 23
            | (gy & 0xFFF) << 35 | (polarity & 1) << 47)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


def unpack_edge(word):
    x = word & 0x7FF
    y = word >> 11 & 0xFFF
    gx = signed(word >> 23 & 0xFFF, 12)
    gy = signed(word >> 35 & 0xFFF, 12)
    polarity = word >> 47 & 1
    return x, y, gx, gy, polarity


# normalizer

def cordic_direction(vx, vy):
    """Vote direction (0 to 127) of a non-zero vote vector, bit for bit as the RTL."""
    a = abs(vx)
    b = abs(vy)
    swap = b > a
    big_x = max(a, b) << 3
    big_y = min(a, b) << 3
    z = 0

    # vectoring iterations
    for i, angle in enumerate(CORDIC_ANGLES):
        if big_y >= 0:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + angle
        else:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - angle

    # unfold octant and quadrant
    p = 16384 - z if swap else z
    if vx >= 0 and vy >= 0:
        q = p
    elif vx < 0 and vy >= 0:
        q = 32768 - p
    elif vx < 0:
        q = 32768 + p
    else:
        q = 65536 - p
    return ((q + 256) >> 9) % 128


def normalize(gx, gy, polarity):
    """Direction of an edge, or None for a zero gradient."""
    if gx == 0 and gy == 0:
        return None
    if polarity:
        return cordic_direction(gx, gy)
    return cordic_direction(-gx, -gy)


def pack_record(x, y, d, polarity, parity):
    return x | y << 11 | d << 23 | polarity << 30 | parity << 31


def unpack_record(word):
    return word & 0x7FF, word >> 11 & 0xFFF, word >> 23 & 0x7F, word >> 30 & 1, word >> 31 & 1


# rasterizer

def vote_bins(x, y, d):
    """The 16 bins (k, bc, br) that an edge steps through, before any drop rule."""
    x_major, slope, sign_x, sign_y = STEP_TABLE[d]
    bins = []
    for k in range(1, VOTE_STEPS + 1):
        if x_major:
            bc = (x >> 2) + sign_x * k
            br = (256 * y + 128 + sign_y * 4 * k * slope) >> 10
        else:
            br = (y >> 2) + sign_y * k
            bc = (256 * x + 128 + sign_x * 4 * k * slope) >> 10
        bins.append((k, bc, br))
    return bins


def partition_columns(part):
    """Owned and guard columns of a partition, in global bin columns."""
    low = max(0, STRIPE_COLUMNS * part - 1)
    high = min(BIN_COLUMNS - 1, STRIPE_COLUMNS * part + STRIPE_COLUMNS)
    return low, high


def edge_votes(x, y, d):
    """Votes kept by the accumulator and the window drops of each partition."""
    own_row = y >> 2
    kept = []
    dropped = [0] * PARTITIONS
    for _, bc, br in vote_bins(x, y, d):
        if not (0 <= bc < BIN_COLUMNS and 0 <= br < BIN_ROWS):
            continue
        if br >= own_row + WINDOW_ROWS:
            for part in range(PARTITIONS):
                low, high = partition_columns(part)
                if low <= bc <= high:
                    dropped[part] += 1
            continue
        kept.append((bc, br))
    return kept, dropped


# peak test

def peak_candidates(counts, threshold):
    """Candidates (br, bc, count) of one frame's final counts, in raster order."""
    def count(bc, br):
        return counts.get((bc, br), 0)

    found = []
    for (bc, br), value in counts.items():
        if value < threshold or value == 0:
            continue
        if not (value > count(bc - 1, br - 1) and value > count(bc, br - 1)
                and value > count(bc + 1, br - 1) and value > count(bc - 1, br)):
            continue
        if not (value >= count(bc + 1, br) and value >= count(bc - 1, br + 1)
                and value >= count(bc, br + 1) and value >= count(bc + 1, br + 1)):
            continue
        found.append((br, bc, value))
    found.sort()
    return found


# collector and decoder

def support_bin(record, bc, br, dist_tol):
    """Radial bin that a stored record adds to for a candidate, or None."""
    x, y, d, _, _ = record
    cx = 4 * bc + 2
    cy = 4 * br + 2
    vx = cx - x
    vy = cy - y
    ux, uy = UNIT_TABLE[d]
    along = vx * ux + vy * uy
    perp = vx * uy - vy * ux
    if abs(perp) <= dist_tol * 128 and 0 <= along < RADIUS_LIMIT:
        return along >> 8
    return None


def collect(records, bc, br, dist_tol):
    histogram = [[0] * RADIAL_BINS, [0] * RADIAL_BINS]
    support = 0
    for record in records:
        radial = support_bin(record, bc, br, dist_tol)
        if radial is None:
            continue
        polarity = record[3]
        histogram[polarity][radial] = min(255, histogram[polarity][radial] + 1)
        support = min(4095, support + 1)
    return histogram, support


def decode(histogram, config):
    """Boundaries (polarity, radius bin) and whether the marker is valid."""
    boundaries = []
    error = False
    previous_polarity = None
    for radial in range(RADIAL_BINS):
        count0 = histogram[0][radial]
        count1 = histogram[1][radial]
        if max(count0, count1) < config.ring_min:
            previous_polarity = None
            continue
        polarity = 1 if count1 > count0 else 0
        if polarity != previous_polarity:
            if boundaries and boundaries[-1][0] == polarity:
                error = True
            boundaries.append((polarity, radial))
        previous_polarity = polarity
    valid = not error and len(boundaries) >= config.min_rings
    return boundaries, valid


def marker_record(candidate, boundaries, support, config):
    code = 0
    for i in range(8):
        if i + 1 < len(boundaries) and boundaries[i + 1][1] - boundaries[i][1] > config.code_split:
            code |= 1 << i
    rings = min(15, len(boundaries))
    inner_polarity, inner_radius = boundaries[0] if boundaries else (0, 0)
    return (candidate.bc | candidate.br << 9 | candidate.count << 19 | rings << 27
            | code << 31 | support << 39 | candidate.parity << 51
            | inner_polarity << 52 | inner_radius << 53)


def unpack_marker(word):
    return {
        "bc": word & 0x1FF, "br": word >> 9 & 0x3FF, "count": word >> 19 & 0xFF,
        "rings": word >> 27 & 0xF, "code": word >> 31 & 0xFF, "support": word >> 39 & 0xFFF,
        "parity": word >> 51 & 1, "polarity": word >> 52 & 1, "radius": word >> 53 & 0x1F,
    }


# whole design

class Candidate:
    def __init__(self, bc, br, count, parity, frame, trigger, at_flush):
        self.bc = bc
        self.br = br
        self.count = count
        self.parity = parity
        self.frame = frame
        self.trigger = trigger
        self.at_flush = at_flush
        self.part = bc // STRIPE_COLUMNS
        self.histogram = None
        self.support = 0
        self.boundaries = []
        self.valid = False
        self.marker = None

    def word(self):
        return self.bc | self.br << 9 | self.count << 19 | self.parity << 27


class Frame:
    def __init__(self, number, parity, start):
        self.number = number
        self.parity = parity
        self.start = start
        self.end = start
        self.rows = []
        self.counts = {}
        self.candidates = []


class Result:
    def __init__(self):
        self.records = []
        self.broadcast = []
        self.frames = []
        self.candidates = []
        self.links = [[] for _ in range(PARTITIONS)]
        self.markers = []
        self.stats = [0] * len(STAT_NAMES)


class Model:
    """Bit-exact behaviour at the ports, for any legal timing of the case."""

    def __init__(self, config):
        self.config = config
        self.result = Result()
        self.parity = 0
        self.last_y = 0
        self.frame = Frame(0, 0, 0)
        self.result.frames.append(self.frame)

    def run(self, entries):
        for entry in entries:
            if entry[0] == "flush":
                self.flush()
            else:
                self.edge(entry[1])
        return self.finish()

    def edge(self, word):
        stats = self.result.stats
        x, y, gx, gy, polarity = unpack_edge(word)
        stats[0] += 1
        d = normalize(gx, gy, polarity)
        if d is None:
            stats[1] += 1
            return

        # frame change on a drop of y
        if y < self.last_y:
            self.flush()
        self.last_y = y

        # store and broadcast
        record = pack_record(x, y, d, polarity, self.parity)
        index = len(self.result.records)
        self.result.records.append((x, y, d, polarity, self.parity))
        self.result.broadcast.append((0, record))
        self.frame.rows.append((y >> 2, index))
        self.frame.end = index + 1

        # accumulate
        kept, dropped = edge_votes(x, y, d)
        for key in kept:
            self.frame.counts[key] = min(255, self.frame.counts.get(key, 0) + 1)
        stats[5] += sum(dropped)

    def flush(self):
        self.result.broadcast.append((1, 0))
        self.last_y = 0
        self.close_frame()
        self.parity ^= 1
        self.frame = Frame(self.frame.number + 1, self.parity, len(self.result.records))
        self.result.frames.append(self.frame)

    def close_frame(self):
        frame = self.frame
        for br, bc, count in peak_candidates(frame.counts, self.config.threshold):
            trigger = frame.end
            at_flush = True
            for row, index in frame.rows:
                if row >= br + 18:
                    trigger = index
                    at_flush = False
                    break
            candidate = Candidate(bc, br, count, frame.parity, frame.number, trigger, at_flush)
            frame.candidates.append(candidate)
            self.result.links[candidate.part].append((0, candidate.word()))
        for part in range(PARTITIONS):
            self.result.links[part].append((1, frame.parity << 27))
        frame.counts = {}

    def scan_range(self, candidate):
        """Records that a candidate's scan tests, as the store holds them."""
        frame = self.result.frames[candidate.frame]
        low = max(frame.start, candidate.trigger - STORE_RECORDS)
        return low, frame.end

    def finish(self):
        result = self.result
        stats = result.stats
        for frame in result.frames:
            result.candidates.extend(frame.candidates)
        for candidate in result.candidates:
            low, high = self.scan_range(candidate)
            candidate.histogram, candidate.support = collect(
                result.records[low:high], candidate.bc, candidate.br, self.config.dist_tol)
            candidate.boundaries, candidate.valid = decode(candidate.histogram, self.config)
            stats[2] += 1
            if candidate.valid:
                candidate.marker = marker_record(
                    candidate, candidate.boundaries, candidate.support, self.config)
                result.markers.append(candidate.marker)
                stats[3] += 1
            else:
                stats[4] += 1
        result.stats = [value & 0xFFFFFFFF for value in stats]
        return result


def simulate(config, entries):
    return Model(config).run(entries)


# case files

def write_hex(path, values, width_bits):
    digits = (width_bits + 3) // 4
    if len(values) > 65536:
        raise ValueError(f"{path}: {len(values)} entries, more than 65,536")
    with open(path, "w") as handle:
        handle.write(f"{len(values):0{digits}x}\n")
        for value in values:
            if value < 0 or value >> width_bits:
                raise ValueError(f"{path}: {value:#x} does not fit in {width_bits} bits")
            handle.write(f"{value:0{digits}x}\n")


def read_hex(path):
    with open(path) as handle:
        words = []
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.extend(int(token, 16) for token in text.split())
    if not words or words[0] != len(words) - 1:
        raise ValueError(f"{path}: count {words[0] if words else None} against "
                         f"{len(words) - 1} entries")
    return words[1:]


FLUSH_IDLE = 0xFFFF


def edge_file_entries(words):
    entries = []
    for word in words:
        if word >> 48 == FLUSH_IDLE:
            entries.append(("flush",))
        else:
            entries.append(("edge", word & ((1 << 48) - 1), word >> 48))
    return entries


def run_case(folder):
    """Run the model on a case folder and compare with its expected files."""
    config = Config(*read_hex(os.path.join(folder, "config.hex")))
    entries = edge_file_entries(read_hex(os.path.join(folder, "edges.hex")))
    result = simulate(config, entries)
    problems = []

    expected = sorted(read_hex(os.path.join(folder, "markers.hex")))
    if sorted(result.markers) != expected:
        problems.append("markers differ")
    broadcast = [flush << 32 | record for flush, record in result.broadcast]
    if broadcast != read_hex(os.path.join(folder, "bcast.hex")):
        problems.append("broadcast differs")
    for part in range(PARTITIONS):
        link = [eof << 28 | word for eof, word in result.links[part]]
        if link != read_hex(os.path.join(folder, f"cands_p{part}.hex")):
            problems.append(f"candidates of partition {part} differ")
    if result.stats != read_hex(os.path.join(folder, "stats.hex")):
        problems.append("statistics differ")
    return result, problems


def main():
    if len(sys.argv) < 2:
        print("usage: rml_model.py CASE_FOLDER...")
        return 2
    failures = 0
    for folder in sys.argv[1:]:
        result, problems = run_case(folder)
        state = "FAIL " + ", ".join(problems) if problems else "PASS"
        stats = " ".join(f"{name}={value}" for name, value in zip(STAT_NAMES, result.stats))
        print(f"{os.path.basename(folder.rstrip('/'))}: {state}  {stats}")
        failures += bool(problems)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
