#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py - hand-worked checks of the encoder reference model
# ----------------------------------------------------------------------------

import math
import os
import random
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import case_files
import ed_model as m

CASES = os.path.join(HERE, "..", "tests", "cases")


def zero_field(width, height):
    return [[(0, 0)] * width for _ in range(height)]


# ----------------------------------------------------------------------------
# Independent encoder
# ----------------------------------------------------------------------------

def plain_quantize(value_i, value_q):
    if value_i == 0 and value_q == 0:
        return 0
    swap = abs(value_q) > abs(value_i)
    major, minor = (abs(value_q), abs(value_i)) if swap else (abs(value_i), abs(value_q))
    ratio = Fraction(minor, major)
    step = sum(ratio > Fraction(bound, 8192) for bound in (1629, 5474))
    level = 4 - step if swap else step
    if value_i < 0:
        level = 8 - level
    if value_q < 0:
        level = -level
    return level % 16


def plain_encode(samples, width, height):
    # Error planes with a zero border: one row on top, one column either side.
    error = [[(0, 0)] * (width + 2) for _ in range(height + 1)]
    levels = [[0] * width for _ in range(height)]
    for r in range(height):
        for p in range(width):
            left = error[r + 1][p]
            up_right = error[r][p + 2]
            up = error[r][p + 1]
            up_left = error[r][p]
            value = []
            for c in range(2):
                total = samples[r][p][c]
                total += (7 * left[c]) // 16 + (3 * up_right[c]) // 16
                total += (5 * up[c]) // 16 + (1 * up_left[c]) // 16
                value.append(total)
            level = plain_quantize(value[0], value[1])
            angle = 2 * math.pi * level / 16
            target = (round_away(8192 * math.cos(angle)), round_away(8192 * math.sin(angle)))
            error[r + 1][p + 1] = tuple(min(8191, max(-8192, value[c] - target[c])) for c in range(2))
            levels[r][p] = level
    return levels


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

def test_level_table():
    for k in range(16):
        angle = 2 * math.pi * k / 16
        assert m.LEVEL_I[k] == round_away(8192 * math.cos(angle)), k
        assert m.LEVEL_Q[k] == round_away(8192 * math.sin(angle)), k
    assert m.LEVEL_I[2] == 5793 and m.LEVEL_Q[3] == 7568 and m.LEVEL_I[3] == 3135


def test_tangent_constants():
    assert m.TAN_SMALL == round(8192 * math.tan(math.radians(11.25))) == 1629
    assert m.TAN_LARGE == round(8192 * math.tan(math.radians(33.75))) == 5474


# ----------------------------------------------------------------------------
# Weights and saturation
# ----------------------------------------------------------------------------

def test_weighted_rounds_down():
    assert m.weighted(7, -1) == -1
    assert m.weighted(1, -1) == -1
    assert m.weighted(1, 15) == 0
    assert m.weighted(1, 16) == 1
    assert m.weighted(3, 5) == 0
    assert m.weighted(3, -6) == -2
    assert m.weighted(5, -16) == -5
    assert m.weighted(7, 8191) == 3583
    assert m.weighted(7, -8192) == -3584
    assert m.weighted(5, 8191) == 2559
    assert m.weighted(1, -8192) == -512


def test_saturation_bounds():
    assert m.saturate_error(8191) == 8191
    assert m.saturate_error(8192) == 8191
    assert m.saturate_error(-8192) == -8192
    assert m.saturate_error(-8193) == -8192
    assert m.saturate_error(24575) == 8191
    assert m.saturate_error(0) == 0


# ----------------------------------------------------------------------------
# Quantizer
# ----------------------------------------------------------------------------

def test_tie_at_small_angle():
    assert m.quantize(8192, 1629) == 0
    assert m.quantize(8192, 1630) == 1
    assert m.quantize(16384, 3258) == 0
    assert m.quantize(16384, 3259) == 1
    assert m.quantize(1629, 8192) == 4
    assert m.quantize(1630, 8192) == 3
    assert m.quantize(-8192, 1629) == 8
    assert m.quantize(-8192, 1630) == 7
    assert m.quantize(-8192, -1629) == 8
    assert m.quantize(-8192, -1630) == 9
    assert m.quantize(8192, -1629) == 0
    assert m.quantize(8192, -1630) == 15


def test_tie_at_large_angle():
    assert m.quantize(8192, 5474) == 1
    assert m.quantize(8192, 5475) == 2
    assert m.quantize(5474, 8192) == 3
    assert m.quantize(5475, 8192) == 2
    assert m.quantize(-5474, 8192) == 5
    assert m.quantize(-8192, -5474) == 9
    assert m.quantize(-8192, -5475) == 10
    assert m.quantize(5474, -8192) == 13


def test_axes():
    assert m.quantize(0, 0) == 0
    assert m.quantize(5, 0) == 0
    assert m.quantize(-5, 0) == 8
    assert m.quantize(0, 5) == 4
    assert m.quantize(0, -5) == 12
    assert m.quantize(0, -1) == 12
    assert m.quantize(-40960, 0) == 8


def test_equal_magnitudes():
    assert m.quantize(7, 7) == 2
    assert m.quantize(-7, 7) == 6
    assert m.quantize(-7, -7) == 10
    assert m.quantize(7, -7) == 14
    assert m.quantize(1, -1) == 14


def test_small_values():
    # 8192 * 1 > 1629 * 5 but <= 5474 * 5
    assert m.quantize(5, 1) == 1
    assert m.quantize(-1, -5) == 11


def test_quantizer_against_plain_version():
    rng = random.Random(11)
    for _ in range(20000):
        value_i = rng.randint(-40960, 40960)
        value_q = rng.randint(-40960, 40960)
        assert m.quantize(value_i, value_q) == plain_quantize(value_i, value_q), (value_i, value_q)
    for value_i in range(-24, 25):
        for value_q in range(-24, 25):
            assert m.quantize(value_i, value_q) == plain_quantize(value_i, value_q), (value_i, value_q)


# ----------------------------------------------------------------------------
# Diffusion, worked by hand
# ----------------------------------------------------------------------------

def test_worked_pixels():
    samples = zero_field(64, 16)
    samples[0][0] = (32767, -32768)
    samples[1][1] = (100, -50)
    levels, errors = m.encode(samples, 64, 16)

    # (0,0): axis Q, t = 2, level 14, both components saturate
    assert levels[0][0] == 14
    assert errors[0][0] == (8191, -8192)

    # (1,0): v = T7(e) = (3583, -3584)
    assert levels[0][1] == 14
    assert errors[0][1] == (3583 - 5793, -3584 + 5793)

    # (2,0): v = (floor(-15470/16), floor(15463/16)) = (-967, 966)
    assert levels[0][2] == 6
    assert errors[0][2] == (-967 + 5793, 966 - 5793)

    # (3,0): v = (2111, -2112)
    assert levels[0][3] == 14

    # (0,1): v = T3(e(1,0)) + T5(e(0,0)) = (-415 + 2559, 414 - 2560)
    assert levels[1][0] == 14
    assert errors[1][0] == (2144 - 5793, -2146 + 5793)

    # (1,1): x + T7(-3649, 3647) + T3(4826, -4827) + T5(-2210, 2209) + T1(8191, -8192)
    #   vI = 100 - 1597 + 904 - 691 + 511 = -773
    #   vQ = -50 + 1595 - 906 + 690 - 512 = 817
    assert levels[1][1] == 6
    assert errors[1][1] == (-773 + 5793, 817 - 5793)


def test_top_row_sees_no_error_from_above():
    samples = zero_field(64, 16)
    samples[0][5] = (1000, 3000)
    levels, errors = m.encode(samples, 64, 16)
    left = errors[0][4]
    value = (1000 + m.weighted(7, left[0]), 3000 + m.weighted(7, left[1]))
    assert levels[0][5] == m.quantize(*value)


def test_last_column_does_not_wrap():
    base = m.random_samples(64, 16, random.Random(5))
    changed = [row[:] for row in base]
    changed[0][63] = (-30000, 30000)
    levels_a, errors_a = m.encode(base, 64, 16)
    levels_b, errors_b = m.encode(changed, 64, 16)

    # Row 1 up to column 61 never sees e(63, 0).
    assert errors_a[1][:62] == errors_b[1][:62]
    assert levels_a[1][:62] == levels_b[1][:62]
    assert errors_a[0][:63] == errors_b[0][:63]
    assert errors_a[0][63] != errors_b[0][63]
    assert errors_a[1][62] != errors_b[1][62]


def test_first_column_reads_zero_on_the_left():
    samples = zero_field(64, 16)
    samples[2][63] = (8000, 8000)
    levels, errors = m.encode(samples, 64, 16)

    # Only e(0,2) and e(1,2) from above reach (0,3), never e(63,2).
    above = errors[2]
    value = tuple(m.weighted(3, above[1][c]) + m.weighted(5, above[0][c]) for c in range(2))
    assert levels[3][0] == m.quantize(*value)
    assert errors[3][0] == tuple(m.saturate_error(value[c] - (m.LEVEL_I, m.LEVEL_Q)[c][levels[3][0]])
                                 for c in range(2))


def test_saturating_field_stays_in_range():
    samples = m.random_samples(64, 32, random.Random(7), amplitude=32768)
    _, errors = m.encode(samples, 64, 32)
    flat = [value for row in errors for pixel in row for value in pixel]
    assert min(flat) == -8192 and max(flat) == 8191


def test_field_64x16_against_plain_version():
    samples = m.random_samples(64, 16, random.Random(1))
    assert m.encode_levels(samples, 64, 16) == plain_encode(samples, 64, 16)


def test_saturating_field_against_plain_version():
    samples = m.random_samples(64, 32, random.Random(2), amplitude=32768)
    assert m.encode_levels(samples, 64, 32) == plain_encode(samples, 64, 32)


def test_illegal_geometry_is_refused():
    assert m.legal_geometry(64, 16)
    assert m.legal_geometry(4096, 4080)
    assert m.legal_geometry(96, 48)
    assert not m.legal_geometry(32, 16)
    assert not m.legal_geometry(80, 16)
    assert not m.legal_geometry(4128, 16)
    assert not m.legal_geometry(64, 24)
    assert not m.legal_geometry(64, 4096)
    assert not m.legal_geometry(64, 0)


# ----------------------------------------------------------------------------
# Stream formats
# ----------------------------------------------------------------------------

def test_ingress_order_start():
    order = m.ingress_order(64, 16)
    assert order[:10] == [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1), (4, 0), (1, 1), (5, 0), (2, 1), (6, 0)]
    assert order[-1] == (15, 7)
    assert len(order) == len(set(order)) == 128


def test_ingress_order_group_boundary():
    order = m.ingress_order(64, 32)
    position = {cell: index for index, cell in enumerate(order)}

    # n(14,4) = 254, n(7,6) = 255, n(16,0) = 256, n(11,5) = 259, n(15,4) = 263
    start = position[(14, 4)]
    assert order[start:start + 3] == [(14, 4), (7, 6), (16, 0)]
    assert position[(16, 0)] < position[(11, 5)] < position[(15, 4)]


def test_ingress_order_has_no_ties():
    for width, height in ((64, 48), (96, 32), (3840, 32)):
        needs = [m.need_cycle(width, row, col) for row, col in m.ingress_order(width, height)]
        assert all(a < b for a, b in zip(needs, needs[1:]))


def test_ingress_beats():
    samples = m.random_samples(64, 32, random.Random(3))
    beats = m.ingress_beats(samples, 64, 32, tag=2, color=1)
    assert beats[0].tuser == 0b0110_10
    assert sum(beat.tuser >> 1 & 1 for beat in beats) == 1
    assert [beat.tlast for beat in beats].index(1) == len(beats) - 1
    assert beats[-1].tuser >> 6 & 0xFFF == 31 and beats[-1].tuser >> 18 == 7

    row, col = 17, 3
    beat = next(b for b in beats if b.tuser >> 6 & 0xFFF == row and b.tuser >> 18 == col)
    assert beat.tuser == 0 | 0 << 1 | 2 << 2 | 1 << 4 | 17 << 6 | 3 << 18
    for s in range(8):
        sample_i, sample_q = samples[row][8 * col + s]
        assert beat.tdata >> (32 * s) & 0xFFFF == sample_i & 0xFFFF
        assert beat.tdata >> (32 * s + 16) & 0xFFFF == sample_q & 0xFFFF


def test_interleave():
    first = ["a0", "a1", "a2", "a3"]
    second = ["b0", "b1"]
    assert m.interleave(first, second) == ["a0", "b0", "a1", "b1", "a2", "a3"]
    assert m.interleave(second, first) == ["b0", "a0", "b1", "a1", "a2", "a3"]


def test_config_beat():
    tables = [list(range(16)), list(range(15, -1, -1)), [5] * 16]
    beat = m.config_beat(3840, 2160, tables)
    assert beat.tuser & 1 == 1
    assert beat.tdata & 0x1FFF == 3840
    assert beat.tdata >> 13 & 0x7 == 0
    assert beat.tdata >> 16 & 0xFFF == 2160
    assert beat.tdata >> 28 & (1 << 36) - 1 == 0
    assert beat.tdata >> 64 & 0xF == 0 and beat.tdata >> 124 & 0xF == 15
    assert beat.tdata >> 128 & 0xF == 15
    assert beat.tdata >> (64 + 128 + 4 * 9) & 0xF == 5


def test_code_segments():
    levels = [[(row + p) % 16 for p in range(64)] for row in range(16)]
    table = [(3 * k + 1) % 16 for k in range(16)]
    segments = m.code_segments(levels, table)
    assert len(segments) == 32
    assert [s.last for s in segments].count(True) == 1 and segments[-1].last
    segment = segments[2 * 5 + 1]
    assert (segment.row, segment.col) == (5, 1)
    for j in range(32):
        assert segment.data >> (4 * j) & 0xF == table[levels[5][32 + j]]

    beats = m.egress_beats(levels, table, tag=3, color=2)
    assert beats[11].tuser == 3 | 2 << 2 | 5 << 4 | 1 << 16
    assert beats[-1].tlast == 1 and sum(b.tlast for b in beats) == 1


def test_egress_compare():
    samples = m.random_samples(64, 16, random.Random(4))
    levels = m.encode_levels(samples, 64, 16)
    expected = [(b.tlast, b.tuser, b.tdata) for b in m.egress_beats(levels, list(range(16)), 1, 0)]
    by_row = sorted(expected[:-1], key=lambda beat: (beat[1] >> 16, beat[1] >> 4 & 0xFFF))
    assert case_files.compare_egress(expected, by_row + expected[-1:]) == []
    swapped = list(expected)
    swapped[0], swapped[1] = swapped[1], swapped[0]
    assert case_files.compare_egress(expected, swapped)
    assert case_files.compare_egress(expected, expected[:-1])
    assert case_files.compare_egress(expected, expected[-1:] + expected[:-1])
    broken = list(expected)
    broken[3] = (broken[3][0], broken[3][1], broken[3][2] ^ 1)
    assert case_files.compare_egress(expected, broken)


def test_command_line_stream():
    import tempfile
    with tempfile.TemporaryDirectory() as scratch:
        first = os.path.join(scratch, "a")
        second = os.path.join(scratch, "b")
        assert m.main(["random", first, "--width", "64", "--height", "32", "--seed", "5"]) == 0
        assert m.main(["random", second, "--width", "64", "--height", "32", "--seed", "6",
                       "--tag", "1", "--color", "2"]) == 0
        assert m.main(["check", first]) == 0
        stream = os.path.join(scratch, "stream.hex")
        assert m.main(["stream", stream, first, second]) == 0
        words = case_files.read_words(stream)
        assert len(words) == 1 + 2 * 256
        assert words[0] >> 256 & 1 == 1
        assert [word >> 258 & 3 for word in words[1:5]] == [0, 1, 0, 1]
        assert m.main(["stream", stream, first, first]) == 2
        observed = os.path.join(scratch, "egress.hex")
        assert m.main(["compare", os.path.join(first, "egress.hex"),
                       os.path.join(first, "egress.hex")]) == 0
        assert m.main(["compare", os.path.join(first, "egress.hex"),
                       os.path.join(second, "egress.hex")]) == 1


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

def test_committed_cases_match():
    names = sorted(name for name in os.listdir(CASES)
                   if os.path.isdir(os.path.join(CASES, name)))
    assert names, "no committed cases"
    for name in names:
        directory = os.path.join(CASES, name)
        case = case_files.read_case(directory)
        for file_name, words in m.expected_files(case).items():
            assert case_files.read_words(os.path.join(directory, file_name)) == list(words), \
                (name, file_name)
        assert m.encode_levels(case.samples, case.width, case.height) == \
            plain_encode(case.samples, case.width, case.height), name


# ----------------------------------------------------------------------------
# Plain runner
# ----------------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
        else:
            print("pass %s" % name)
    print("%d of %d tests failed" % (failed, len(tests)) if failed else "PASS %d tests" % len(tests))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
