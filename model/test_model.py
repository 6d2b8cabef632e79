# ---------------------------------------------------------------------------
# test_model.py : hand-worked checks of the reference model
# ---------------------------------------------------------------------------

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import void_engine_model as model

LOW  = 0x0100
HIGH = 0x01FF


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

def empty(width, height, depth):
    return np.zeros((depth, height, width), bool)


def box(void, x, y, z):
    void[z[0]:z[1] + 1, y[0]:y[1] + 1, x[0]:x[1] + 1] = True
    return void


def frame(void):
    depth, height, width = void.shape
    per_line = width // 8
    markers = np.zeros((depth, height, per_line), np.uint8)
    markers[:, :, -1] |= model.MARK_EOL
    markers[:, -1, -1] |= model.MARK_EOS
    markers[-1, -1, -1] |= model.MARK_EOV
    markers[0, 0, 0] |= model.MARK_SOV
    data = np.where(void, LOW, HIGH + 1).astype(np.uint16)
    return markers.ravel(), data.reshape(-1, 8)


def run(*volumes):
    framed = [frame(v) for v in volumes]
    markers = np.concatenate([m for m, d in framed])
    data = np.concatenate([d for m, d in framed])
    return model.run_case(markers, data, LOW, HIGH)


def only_record(outcome, lanes=8):
    assert len(outcome.records[lanes]) == 1
    return outcome.records[lanes][0]


# ---------------------------------------------------------------------------
# Threshold, opening and mask beats
# ---------------------------------------------------------------------------

def test_threshold_bounds():
    data = np.array([[LOW - 1, LOW, LOW + 1, HIGH - 1, HIGH, HIGH + 1, 0, 0xFFFF]], np.uint16)
    data = np.repeat(data, 6, axis=0)
    markers = np.array([8, 4, 0, 4, 0, 7], np.uint8)
    volumes, errors = model.frame_volumes(markers, data, LOW, HIGH)
    assert errors == 0
    assert volumes[0][0, 0, :8].tolist() == [False, True, True, True, True, False, False, False]
    volumes, errors = model.frame_volumes(markers, data, HIGH, LOW)
    assert not volumes[0].any()


def test_opening_removes_debris():
    void = box(empty(16, 8, 6), (2, 4), (2, 4), (1, 3))
    void[2, 3, 5] = True
    box(void, (10, 11), (2, 3), (1, 2))
    void[4, 7, 15] = True
    opened = model.open_mask(void)
    assert opened.sum() == 27
    assert opened[1:4, 2:5, 2:5].all()


def test_mask_beats():
    outcome = run(np.ones((3, 3, 16), bool))
    assert outcome.mask.tolist() == [0x0FF, 0x2FF, 0x0FF, 0x2FF, 0x0FF, 0x3FF] * 3
    void = box(empty(16, 3, 3), (6, 8), (0, 2), (0, 2))
    outcome = run(void)
    assert outcome.mask.tolist() == [0x0C0, 0x201, 0x0C0, 0x201, 0x0C0, 0x301] * 3


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

def test_single_block():
    void = box(empty(16, 8, 5), (2, 4), (2, 4), (1, 3))
    void[0, 7, 0] = True
    group, words = only_record(run(void))
    # 27 voxels, 54 faces, x and y in 2..4, z from 0 to 2
    assert group == 4
    assert words == [27, 54, 81, 81, 27, 261, 261, 45, 243, 81, 81, 0x3001]


def test_merge_across_slices():
    void = empty(16, 8, 8)
    box(void, (1, 3), (1, 3), (1, 3))
    box(void, (5, 7), (1, 3), (1, 3))
    box(void, (1, 7), (1, 3), (4, 6))
    outcome = run(void)
    group, words = only_record(outcome)
    # 54 voxels in slices 1 to 3, 63 in slices 4 to 6
    # face pairs: 90 along x, 78 along y, 96 along z
    assert group == 7
    assert words == [117, 174, 468, 234, 306, 2376, 546, 1140, 936, 1224, 612, 0x6001]
    for lanes in model.LANE_COUNTS:
        assert [f["merges"] for f in outcome.activity[lanes]] == [0, 0, 0, 0, 1, 0, 0, 0]


def test_u_shape_merges_within_slice():
    void = empty(24, 10, 5)
    box(void, (1, 3), (1, 6), (1, 3))
    box(void, (7, 9), (1, 6), (1, 3))
    box(void, (1, 9), (4, 6), (1, 3))
    outcome = run(void)
    group, words = only_record(outcome)
    # 45 voxels a slice, face pairs 108 along x, 108 along y, 90 along z
    assert group == 4
    assert words == [135, 198, 675, 513, 135, 4437, 2331, 225, 2565, 675, 513, 0x3001]
    for lanes in model.LANE_COUNTS:
        figures = outcome.activity[lanes]
        assert [f["merges"] for f in figures] == [0, 1, 0, 0, 0]
        assert [f["allocations"] for f in figures] == [0, 2, 0, 0, 0]


def test_voids_on_border():
    void = empty(32, 16, 6)
    box(void, (0, 2), (0, 2), (0, 2))
    box(void, (29, 31), (13, 15), (3, 5))
    outcome = run(void)
    assert outcome.records[8] == [
        (3, [27, 54, 27, 27, 27, 45, 45, 45, 27, 27, 27, 0x3000]),
        (5, [27, 54, 810, 378, 27, 24318, 5310, 45, 11340, 810, 378, 0x3003]),
    ]


def test_closing_groups_across_volumes():
    early = box(empty(16, 8, 8), (2, 4), (2, 4), (1, 3))
    late = box(empty(24, 6, 5), (2, 4), (2, 4), (2, 4))
    outcome = run(early, late)
    assert [group for group, words in outcome.records[8]] == [4, 12]
    assert outcome.records[8][1][1][11] == 0x3002


def test_saturation():
    group, words = only_record(run(np.ones((7, 128, 256), bool)))
    # sum of x squared is 7 x 128 x 5559680 = 4981473280
    assert group == 6
    assert words == [229376, 70912, 29245440, 14565376, 688128, 0xFFFFFFFF, 1238056960,
                     2981888, 1857085440, 87736320, 43696128, 0x04007000]


# ---------------------------------------------------------------------------
# Label overflow
# ---------------------------------------------------------------------------

def comb(void, top, teeth_start, teeth, base_end, slices):
    for k in range(teeth):
        x = teeth_start + 4 * k
        box(void, (x, x + 2), (top, top + 2), slices)
    box(void, (0, base_end), (top + 3, top + 5), slices)


def overflow_volume():
    void = empty(64, 116, 8)
    box(void, (0, 55), (0, 5), (1, 3))
    comb(void, 0, 5, 13, 55, (4, 6))
    for m in range(1, 16):
        box(void, (0, 62), (7 * m, 7 * m + 5), (1, 3))
        comb(void, 7 * m, 0, 16, 62, (4, 6))
    for x in (0, 4, 8):
        box(void, (x, x + 2), (112, 114), (4, 6))
    return void


def test_label_overflow():
    outcome = run(overflow_volume())

    # 13 + 15 x 16 labels before the cubes at L = 8, one more at L = 4
    requests8 = [f["requests"] for f in outcome.activity[8]]
    requests4 = [f["requests"] for f in outcome.activity[4]]
    assert requests8 == [0, 16, 16, 16, 256, 256, 256, 0]
    assert requests4 == [0, 16, 16, 16, 257, 257, 257, 0]
    assert outcome.flags[8] == model.CASE_LABEL_OVERFLOW
    assert outcome.flags[4] == model.CASE_LABEL_OVERFLOW

    # L = 8: label 255 is cube A (x 4 to 6), cube B joins it
    records8 = outcome.records[8]
    assert len(records8) == 18
    flagged = [w for g, w in records8 if w[11] & model.FLAG_LABEL_OVERFLOW]
    assert flagged == [[54, 108, 378, 6102, 54, 2898, 689562, 90, 42714, 378, 6102, 0x01003004]]
    assert [27, 54, 27, 3051, 27, 45, 344781, 45, 3051, 27, 3051, 0x3004] in [w for g, w in records8]

    # L = 4: label 255 is cube A' (x 0 to 2), cubes A and B join it
    records4 = outcome.records[4]
    assert len(records4) == 17
    flagged = [w for g, w in records4 if w[11] & model.FLAG_LABEL_OVERFLOW]
    assert flagged == [[81, 162, 405, 9153, 81, 2943, 1034343, 135, 45765, 405, 9153, 0x01003004]]

    # combs: block of 6 x 63 x 3 under 3 slices of 16 teeth and a base
    counts = sorted(w[0] for g, w in records8)
    assert counts.count(1134 + 999) == 15
    assert 1008 + 855 in counts
    assert all(g == 7 for g, w in records8 + records4)


# ---------------------------------------------------------------------------
# Record overflow
# ---------------------------------------------------------------------------

def test_record_overflow_is_loose():
    void = empty(128, 64, 8)
    cubes = [(4 * i, 4 * j) for j in range(8) for i in range(32)][:200]
    for x, y in cubes:
        box(void, (x, x + 2), (y, y + 2), (1, 3))
        box(void, (x, x + 2), (y + 32, y + 34), (4, 6))
    outcome = run(void)
    # 200 voids live from slice 3 and 200 new ones in slice 4
    for lanes in model.LANE_COUNTS:
        assert outcome.flags[lanes] == model.CASE_LOOSE
        assert outcome.activity[lanes][4]["records_held"] == 400
    assert outcome.total_voxels == 400 * 27


# ---------------------------------------------------------------------------
# Frame repair
# ---------------------------------------------------------------------------

def test_beats_before_first_volume():
    markers, data = frame(np.ones((1, 3, 16), bool))
    markers = np.concatenate(([0, model.MARK_EOL], markers))
    data = np.concatenate((data[:2], data))
    volumes, errors = model.frame_volumes(markers, data, LOW, HIGH)
    assert errors == 2
    assert len(volumes) == 1 and volumes[0].all()


def test_short_line():
    markers, data = frame(np.ones((3, 3, 16), bool))
    markers = markers.copy()
    markers[8] |= model.MARK_EOL
    volumes, errors = model.frame_volumes(markers, data, LOW, HIGH)
    # the beat at slice 1, line 1 is dropped with the nine beats after it
    assert errors == 10
    assert volumes[0].shape == (2, 3, 16)
    assert volumes[0][0].all() and volumes[0][1, 0].all() and not volumes[0][1, 1:].any()


def test_long_line_and_short_slice():
    markers, data = frame(np.ones((2, 4, 16), bool))
    long_line = np.concatenate((markers[:11], [0], markers[11:]))
    volumes, errors = model.frame_volumes(long_line, np.concatenate((data[:12], data[11:])), LOW, HIGH)
    # slice 1, line 1 carries three beats: the third is dropped and lines 2 and 3 are padded
    assert volumes[0].shape == (2, 4, 16)
    assert volumes[0][0].all() and volumes[0][1, :2].all() and not volumes[0][1, 2:].any()

    short_slice = markers.copy()
    short_slice[11] |= model.MARK_EOS
    volumes, errors = model.frame_volumes(short_slice, data, LOW, HIGH)
    assert volumes[0].shape == (2, 4, 16)
    assert volumes[0][1, 0].all() and volumes[0][1, 1, :8].all() and not volumes[0][1, 1, 8:].any()
    assert not volumes[0][1, 2:].any()

    # inside the first slice the height is not fixed yet, so 3 lines are kept
    first_slice = markers.copy()
    first_slice[3] |= model.MARK_EOS
    volumes, errors = model.frame_volumes(first_slice, data, LOW, HIGH)
    assert volumes[0].shape == (1, 3, 16)


def test_long_slice_keeps_full_slice():
    markers, data = frame(np.ones((3, 3, 16), bool))
    markers = markers.copy()
    markers[11] &= np.uint8(0xFF ^ model.MARK_EOS)
    volumes, errors = model.frame_volumes(markers, data, LOW, HIGH)
    assert errors == 6
    assert volumes[0].shape == (2, 3, 16) and volumes[0].all()


def test_marker_errors():
    markers, data = frame(np.ones((3, 3, 16), bool))
    eos_alone = markers.copy()
    eos_alone[6] |= model.MARK_EOS
    volumes, errors = model.frame_volumes(eos_alone, data, LOW, HIGH)
    assert volumes[0].shape == (1, 3, 16)

    eov_alone = markers.copy()
    eov_alone[7] |= model.MARK_EOV
    volumes, errors = model.frame_volumes(eov_alone, data, LOW, HIGH)
    assert volumes[0].shape == (2, 3, 16)
    assert volumes[0][1, 0, :8].all() and not volumes[0][1, 0, 8:].any()


def test_start_inside_volume():
    first, first_data = frame(np.ones((3, 3, 24), bool))
    second, second_data = frame(np.ones((3, 3, 16), bool))
    markers = np.concatenate((first[:10], second))
    data = np.concatenate((first_data[:10], second_data))
    volumes, errors = model.frame_volumes(markers, data, LOW, HIGH)
    assert errors == 1
    assert [v.shape for v in volumes] == [(2, 3, 24), (3, 3, 16)]
    assert volumes[0][1, 0, :8].all() and not volumes[0][1, 0, 8:].any()
    assert not volumes[0][1, 1:].any()


def test_first_frame_limits():
    one_beat = np.zeros((1, 3, 16), bool)
    long_first = np.zeros((1, 3, 256), bool)
    long_first[0, 0] = True
    two_lines = np.zeros((1, 3, 16), bool)
    two_lines[0, 0] = True
    two_lines[0, 1, :8] = True
    cases = [
        (np.ones((1, 3, 16), bool), 0, model.MARK_SOV | model.MARK_EOL, one_beat),
        (np.ones((1, 3, 264), bool), None, None, long_first),
        (np.ones((1, 3, 16), bool), 3, model.MARK_EOL | model.MARK_EOS, two_lines),
        (np.ones((1, 129, 16), bool), None, None, np.ones((1, 128, 16), bool)),
    ]
    for void, index, marks, expected in cases:
        markers, data = frame(void)
        markers = markers.copy()
        if index is not None:
            markers[index] |= marks
        volumes, errors = model.frame_volumes(markers, data, LOW, HIGH)
        assert errors >= 1
        assert len(volumes) == 1
        assert volumes[0].shape == expected.shape
        assert (volumes[0] == expected).all()


def test_slice_limit():
    markers, data = frame(box(empty(16, 3, model.SLICES_MAX + 1), (5, 7), (0, 2), (0, model.SLICES_MAX)))
    volumes, errors = model.frame_volumes(markers, data, LOW, HIGH)
    assert errors == 6
    assert volumes[0].shape == (model.SLICES_MAX, 3, 16)
    outcome = model.run_case(markers, data, LOW, HIGH, activity=False)
    group, words = only_record(outcome)
    # 9 voxels in each of 4095 slices, sum of z squared far above 2^32
    assert group == model.SLICES_MAX - 1
    assert words[0] == 9 * model.SLICES_MAX
    assert words[4] == 9 * 4094 * 4095 // 2
    assert words[7] == 0xFFFFFFFF
    assert words[11] == 0x04FFF000


# ---------------------------------------------------------------------------
# Committed case files
# ---------------------------------------------------------------------------

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def read_hex(path):
    with open(path) as handle:
        lines = [line.split("//")[0].strip() for line in handle]
    return [line for line in lines if line]


def test_case_files_match_model():
    names = sorted(f[:-len(".meta8.hex")] for f in os.listdir(CASE_DIR) if f.endswith(".meta8.hex"))
    assert {"directed", "random", "labels", "records", "malformed", "review", "stress",
            "workload"} <= set(names)
    for name in names:
        beats = read_hex(os.path.join(CASE_DIR, name + ".beats.hex"))
        markers = np.array([int(line[0], 16) for line in beats], np.uint8)
        data = np.array([[int(line[29 - 4 * i:33 - 4 * i], 16) for i in range(8)] for line in beats],
                        np.uint16)
        meta = [int(v, 16) for v in read_hex(os.path.join(CASE_DIR, name + ".meta8.hex"))]
        outcome = model.run_case(markers, data, meta[3] & 0xFFFF, meta[3] >> 16)
        mask = [int(v, 16) for v in read_hex(os.path.join(CASE_DIR, name + ".mask.hex"))]
        assert mask == outcome.mask.tolist(), name
        for lanes in model.LANE_COUNTS:
            meta = [int(v, 16) for v in read_hex(os.path.join(CASE_DIR, "%s.meta%d.hex" % (name, lanes)))]
            assert meta == [len(beats), len(mask), len(outcome.records[lanes]), meta[3],
                            outcome.flags[lanes], outcome.total_voxels], name
            records = read_hex(os.path.join(CASE_DIR, "%s.rec%d.hex" % (name, lanes)))
            expected = ["%04x" % g + "".join("%08x" % w for w in reversed(words))
                        for g, words in outcome.records[lanes]]
            assert records == expected, name


# ---------------------------------------------------------------------------
# Without pytest
# ---------------------------------------------------------------------------

if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("pass", name)
            except Exception as error:
                failures += 1
                print("FAIL", name, error)
    sys.exit(1 if failures else 0)
