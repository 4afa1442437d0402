#!/usr/bin/env python3
"""poulton-rml model self-tests"""

import math
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rml_model as rml  # noqa: E402
from gen_cases import CASE_NAMES  # noqa: E402
from gen_tables import CORDIC_ANGLES, STEP_TABLE, UNIT_TABLE  # noqa: E402

CASE_ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                         "tests", "cases")


def test_tables():
    assert CORDIC_ANGLES == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
    assert STEP_TABLE[0] == (True, 0, 1, 1)
    assert STEP_TABLE[16] == (True, 256, 1, 1)
    assert STEP_TABLE[17] == (False, 232, 1, 1)
    assert STEP_TABLE[32] == (False, 0, 1, 1)
    assert STEP_TABLE[96] == (False, 0, 1, -1)
    assert UNIT_TABLE[0] == (128, 0) and UNIT_TABLE[64] == (-128, 0)
    assert UNIT_TABLE[16] == (91, 91)


def test_direction_follows_angle():
    for tenth in range(0, 3600, 3):
        angle = math.radians(tenth / 10)
        gx = round(2000 * math.cos(angle))
        gy = round(2000 * math.sin(angle))
        d = rml.normalize(gx, gy, 1)
        exact = math.atan2(gy, gx) / (2 * math.pi) * 128 % 128
        error = min(abs(d - exact), 128 - abs(d - exact))
        assert error <= 0.52, (gx, gy, d, exact)


def test_normalizer_edges():
    assert rml.normalize(0, 0, 1) is None
    assert rml.normalize(5, 0, 1) == 0
    assert rml.normalize(5, 0, 0) == 64
    assert rml.normalize(-2048, -2048, 0) == 16
    assert rml.normalize(0, -7, 1) == 96


def test_votes_of_a_horizontal_edge():
    bins = rml.vote_bins(100, 50, 0)
    assert [(bc, br) for _, bc, br in bins] == [(25 + k, 12) for k in range(1, 17)]


def test_window_drop_counts_in_owner_and_guard():
    # direction 32 points down; the 16th vote lands in row e + 16
    kept, dropped = rml.edge_votes(4 * 128 + 1, 40, 32)
    assert len(kept) == 15
    assert dropped == [1, 1, 0, 0]


def test_peak_rule():
    tie = {(10, 10): 50, (11, 10): 50}
    assert rml.peak_candidates(tie, 24) == [(10, 10, 50)]
    plateau = {(bc, br): 255 for bc in (20, 21, 22) for br in (30, 31)}
    assert rml.peak_candidates(plateau, 24) == [(30, 20, 255)]
    diagonal = {(128, 40): 60, (127, 41): 60}
    assert rml.peak_candidates(diagonal, 24) == [(40, 128, 60)]
    u_shape = {(5, 5): 90, (7, 5): 90, (5, 6): 90, (6, 6): 90, (7, 6): 90}
    assert rml.peak_candidates(u_shape, 24) == [(5, 5, 90), (5, 7, 90)]
    assert rml.peak_candidates({(3, 3): 23}, 24) == []


def test_decoder():
    config = rml.Config()
    histogram = [[0] * 32, [0] * 32]
    histogram[0][4] = 10
    histogram[1][6] = 10
    histogram[1][7] = 3
    histogram[0][14] = 8
    histogram[0][15] = 8
    boundaries, valid = rml.decode(histogram, config)
    assert boundaries == [(0, 4), (1, 6), (0, 14)] and valid
    histogram[0][20] = 9
    assert not rml.decode(histogram, config)[1]
    histogram[0][20] = 0
    histogram[1][20] = 4
    histogram[0][20] = 4
    assert not rml.decode(histogram, config)[1]


def test_marker_record_fields():
    candidate = rml.Candidate(300, 700, 200, 1, 0, 0, True)
    word = rml.marker_record(candidate, [(1, 5), (0, 7), (1, 14), (0, 16)], 1234, rml.Config())
    fields = rml.unpack_marker(word)
    assert (fields["bc"], fields["br"], fields["count"]) == (300, 700, 200)
    assert fields["rings"] == 4 and fields["code"] == 0b010
    assert (fields["support"], fields["parity"], fields["polarity"], fields["radius"]) == \
        (1234, 1, 1, 5)
    assert word >> 58 == 0


def test_flush_then_drop_counts_once():
    entries = [("edge", rml.pack_edge(10, 400, 100, 0, 1), 0), ("flush",),
               ("edge", rml.pack_edge(10, 100, 100, 0, 1), 0),
               ("edge", rml.pack_edge(10, 50, 100, 0, 1), 0), ("flush",)]
    result = rml.simulate(rml.Config(), entries)
    assert [flush for flush, _ in result.broadcast] == [0, 1, 0, 1, 0, 1]
    assert [record[4] for record in result.records] == [0, 1, 0]
    assert [message for message in result.links[0]] == [(1, 0), (1, 1 << 27), (1, 0)]


def test_cases_match_their_files():
    for name in CASE_NAMES:
        _, problems = rml.run_case(os.path.join(CASE_ROOT, name))
        assert not problems, (name, problems)


def test_case_check_catches_a_wrong_record():
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "ring64")
        shutil.copytree(os.path.join(CASE_ROOT, "ring64"), copy)
        path = os.path.join(copy, "markers.hex")
        markers = rml.read_hex(path)
        markers[0] ^= 1 << 39
        rml.write_hex(path, markers, 64)
        _, problems = rml.run_case(copy)
        assert problems == ["markers differ"]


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
