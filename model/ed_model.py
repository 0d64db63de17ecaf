#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ed_model.py - bit-exact reference model of the Allium-ED encoder
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_files

# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

UNIT = 8192
SAMPLE_MIN, SAMPLE_MAX = -32768, 32767
ERROR_MIN, ERROR_MAX = -8192, 8191
TAN_SMALL = 1629
TAN_LARGE = 5474

LEVEL_I = (8192, 7568, 5793, 3135, 0, -3135, -5793, -7568,
           -8192, -7568, -5793, -3135, 0, 3135, 5793, 7568)
LEVEL_Q = (0, 3135, 5793, 7568, 8192, 7568, 5793, 3135,
           0, -3135, -5793, -7568, -8192, -7568, -5793, -3135)

# ----------------------------------------------------------------------------
# Geometry and stream formats
# ----------------------------------------------------------------------------

ROWS_IN_FLIGHT = 16
SEGMENT_SAMPLES = 8
CODE_SEGMENT_PIXELS = 32
MIN_WIDTH, MAX_WIDTH = 64, 4096
MIN_HEIGHT, MAX_HEIGHT = 16, 4080
COLORS = 3

Beat = namedtuple("Beat", "tuser tdata tlast")
CodeSegment = namedtuple("CodeSegment", "row col data last")


def legal_geometry(width, height):
    width_ok = width % 32 == 0 and MIN_WIDTH <= width <= MAX_WIDTH
    height_ok = height % 16 == 0 and MIN_HEIGHT <= height <= MAX_HEIGHT
    return width_ok and height_ok


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def weighted(weight, error):
    return (weight * error) >> 4


def saturate_error(value):
    return max(ERROR_MIN, min(ERROR_MAX, value))


def quantize(value_i, value_q):
    abs_i = abs(value_i)
    abs_q = abs(value_q)
    if abs_i >= abs_q:
        major, minor, axis_i = abs_i, abs_q, True
    else:
        major, minor, axis_i = abs_q, abs_i, False

    if UNIT * minor <= TAN_SMALL * major:
        step = 0
    elif UNIT * minor <= TAN_LARGE * major:
        step = 1
    else:
        step = 2
    offset = step if axis_i else 4 - step

    negative_i = value_i < 0
    negative_q = value_q < 0
    if not negative_i and not negative_q:
        return offset
    if negative_i and not negative_q:
        return 8 - offset
    if negative_i and negative_q:
        return 8 + offset
    return (16 - offset) % 16


# ----------------------------------------------------------------------------
# Sub-field encoder
# ----------------------------------------------------------------------------

def encode(samples, width, height):
    """Return levels[row][col] and errors[row][col] = (I, Q) for
    samples[row][col] = (I, Q)."""
    if not legal_geometry(width, height):
        raise ValueError("illegal geometry %dx%d" % (width, height))
    if len(samples) != height or any(len(row) != width for row in samples):
        raise ValueError("sample array is not %dx%d" % (width, height))

    # Error of the row above, one entry of margin on either side so that
    # the field edges read zero.
    above_i = [0] * (width + 2)
    above_q = [0] * (width + 2)
    levels = []
    errors = []

    for r, row in enumerate(samples):
        current_i = [0] * (width + 2)
        current_q = [0] * (width + 2)
        row_levels = []
        for p, (sample_i, sample_q) in enumerate(row):
            if not (SAMPLE_MIN <= sample_i <= SAMPLE_MAX and SAMPLE_MIN <= sample_q <= SAMPLE_MAX):
                raise ValueError("sample out of range at row %d column %d" % (r, p))
            x = p + 1
            value_i = (sample_i + weighted(7, current_i[x - 1]) + weighted(3, above_i[x + 1])
                       + weighted(5, above_i[x]) + weighted(1, above_i[x - 1]))
            value_q = (sample_q + weighted(7, current_q[x - 1]) + weighted(3, above_q[x + 1])
                       + weighted(5, above_q[x]) + weighted(1, above_q[x - 1]))
            level = quantize(value_i, value_q)
            current_i[x] = saturate_error(value_i - LEVEL_I[level])
            current_q[x] = saturate_error(value_q - LEVEL_Q[level])
            row_levels.append(level)
        levels.append(row_levels)
        errors.append(list(zip(current_i[1:width + 1], current_q[1:width + 1])))
        above_i, above_q = current_i, current_q

    return levels, errors


def encode_levels(samples, width, height):
    return encode(samples, width, height)[0]


def map_codes(levels, table):
    return [[table[level] for level in row] for row in levels]


# ----------------------------------------------------------------------------
# Code segments
# ----------------------------------------------------------------------------

def pack_nibbles(values):
    word = 0
    for j, value in enumerate(values):
        word |= (value & 0xF) << (4 * j)
    return word


def level_segments(levels):
    """Partition out_data: 32 levels per segment, raster order."""
    height = len(levels)
    columns = len(levels[0]) // CODE_SEGMENT_PIXELS
    segments = []
    for row in range(height):
        for col in range(columns):
            pixels = levels[row][CODE_SEGMENT_PIXELS * col:CODE_SEGMENT_PIXELS * (col + 1)]
            last = row == height - 1 and col == columns - 1
            segments.append(CodeSegment(row, col, pack_nibbles(pixels), last))
    return segments


def code_segments(levels, table):
    """Egress tdata: 32 mapped codes per segment, raster order."""
    return level_segments(map_codes(levels, table))


def egress_tuser(tag, color, row, col):
    return (tag & 0x3) | (color & 0x3) << 2 | (row & 0xFFF) << 4 | (col & 0x7F) << 16


def egress_beats(levels, table, tag, color):
    return [Beat(egress_tuser(tag, color, s.row, s.col), s.data, int(s.last))
            for s in code_segments(levels, table)]


# ----------------------------------------------------------------------------
# Ingress beats
# ----------------------------------------------------------------------------

def need_cycle(width, row, col):
    group, slot = divmod(row, ROWS_IN_FLIGHT)
    return 4 * width * group + 32 * col + 9 * slot


def ingress_order(width, height):
    """(row, col) of every segment in increasing n, ties to the lower slot."""
    cells = [(row, col) for row in range(height) for col in range(width // SEGMENT_SAMPLES)]
    return sorted(cells, key=lambda rc: (need_cycle(width, rc[0], rc[1]), rc[0] % ROWS_IN_FLIGHT))


def ingress_tuser(kind, first, tag, color, row, col):
    return ((kind & 0x1) | (first & 0x1) << 1 | (tag & 0x3) << 2 | (color & 0x3) << 4
            | (row & 0xFFF) << 6 | (col & 0x1FF) << 18)


def pack_samples(samples):
    word = 0
    for s, (sample_i, sample_q) in enumerate(samples):
        word |= ((sample_q & 0xFFFF) << 16 | (sample_i & 0xFFFF)) << (32 * s)
    return word


def segment_data(samples, row, col):
    return pack_samples(samples[row][SEGMENT_SAMPLES * col:SEGMENT_SAMPLES * (col + 1)])


def ingress_beats(samples, width, height, tag, color):
    order = ingress_order(width, height)
    beats = []
    for index, (row, col) in enumerate(order):
        tuser = ingress_tuser(0, int(index == 0), tag, color, row, col)
        beats.append(Beat(tuser, segment_data(samples, row, col), int(index == len(order) - 1)))
    return beats


def config_data(width, height, tables):
    data = (width & 0x1FFF) | (height & 0xFFF) << 16
    for color, table in enumerate(tables):
        data |= pack_nibbles(table) << (64 + 64 * color)
    return data


def config_beat(width, height, tables):
    return Beat(ingress_tuser(1, 0, 0, 0, 0, 0), config_data(width, height, tables), 0)


def interleave(first_beats, second_beats):
    """Two sub-fields of one eye, beat by beat, first_beats leading."""
    merged = []
    for a, b in zip(first_beats, second_beats):
        merged.append(a)
        merged.append(b)
    shorter = min(len(first_beats), len(second_beats))
    merged.extend(first_beats[shorter:])
    merged.extend(second_beats[shorter:])
    return merged


# ----------------------------------------------------------------------------
# Random stimulus
# ----------------------------------------------------------------------------

def random_samples(width, height, rng, amplitude=UNIT):
    """Uniform I and Q in [-amplitude, amplitude], clipped to 16 bits."""
    def draw():
        return max(SAMPLE_MIN, min(SAMPLE_MAX, rng.randint(-amplitude, amplitude)))
    return [[(draw(), draw()) for _ in range(width)] for _ in range(height)]


def random_tables(rng):
    tables = []
    for _ in range(COLORS):
        table = list(range(16))
        rng.shuffle(table)
        tables.append(table)
    return tables


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def write_case(directory, case, origin):
    os.makedirs(directory, exist_ok=True)
    inputs = {
        "geometry.hex": [case.width, case.height, case.color, case.tag],
        "tables.hex":   [pack_nibbles(table) for table in case.tables],
        "config.hex":   [config_data(case.width, case.height, case.tables)],
        "samples.hex":  [segment_data(case.samples, row, col)
                         for row in range(case.height) for col in range(case.width // 8)],
    }
    for name, words in inputs.items():
        case_files.write_hex(os.path.join(directory, name), name, case.name, origin, words)


def expected_files(case):
    levels = encode_levels(case.samples, case.width, case.height)
    table = case.tables[case.color]
    return {
        "levels.hex": case_files.format_levels(level_segments(levels)),
        "egress.hex": case_files.format_egress(egress_beats(levels, table, case.tag, case.color)),
        "ingress.hex": case_files.format_ingress(
            ingress_beats(case.samples, case.width, case.height, case.tag, case.color)),
    }


def command_encode(arguments):
    case = case_files.read_case(arguments.case)
    os.makedirs(arguments.out, exist_ok=True)
    for name, body in expected_files(case).items():
        case_files.write_hex(os.path.join(arguments.out, name), name, case.name,
                             "ed_model.py encode", body)
    return 0


def command_check(arguments):
    case = case_files.read_case(arguments.case)
    failures = 0
    for name, body in expected_files(case).items():
        stored = case_files.read_words(os.path.join(arguments.case, name))
        if stored != list(body):
            print("MISMATCH %s %s" % (case.name, name))
            failures += 1
    if failures == 0:
        print("PASS %s" % case.name)
    return 1 if failures else 0


def command_stream(arguments):
    if len(arguments.cases) > 2:
        raise ValueError("an eye holds at most two sub-fields in flight")
    cases = [case_files.read_case(directory) for directory in arguments.cases]
    first = cases[0]
    for case in cases[1:]:
        if (case.width, case.height, case.tables) != (first.width, first.height, first.tables):
            raise ValueError("%s and %s need one configuration" % (first.name, case.name))
        if case.tag == first.tag:
            raise ValueError("%s and %s share tag %d" % (first.name, case.name, case.tag))
    beats = [ingress_beats(case.samples, case.width, case.height, case.tag, case.color)
             for case in cases]
    sequence = [config_beat(first.width, first.height, first.tables)]
    sequence.extend(interleave(*beats) if len(beats) == 2 else beats[0])
    name = " + ".join(case.name for case in cases)
    case_files.write_hex(arguments.out, "stream.hex", name, "ed_model.py stream",
                         case_files.format_stream(sequence))
    return 0


def command_compare(arguments):
    expected = case_files.read_egress(arguments.expected)
    observed = case_files.read_egress(arguments.observed)
    errors = case_files.compare_egress(expected, observed)
    for line in errors[:arguments.limit]:
        print(line)
    if errors:
        print("FAIL %d differences in %d expected segments" % (len(errors), len(expected)))
        return 1
    print("PASS %d segments" % len(expected))
    return 0


def command_random(arguments):
    samples = random_samples(arguments.width, arguments.height, random.Random(arguments.seed),
                             arguments.amplitude)
    tables = random_tables(random.Random(arguments.table_seed))
    case = case_files.Case(os.path.basename(os.path.normpath(arguments.out)), arguments.width,
                           arguments.height, arguments.color, arguments.tag, tables, samples)
    origin = "ed_model.py random (seed %d, table seed %d, amplitude %d)" % (
        arguments.seed, arguments.table_seed, arguments.amplitude)
    write_case(arguments.out, case, origin)
    for name, body in expected_files(case).items():
        case_files.write_hex(os.path.join(arguments.out, name), name, case.name, origin, body)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ed_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    encode = commands.add_parser("encode", help="write levels, egress and ingress files of a case")
    encode.add_argument("case")
    encode.add_argument("out")
    encode.set_defaults(run=command_encode)

    check = commands.add_parser("check", help="recompute a case and compare its stored files")
    check.add_argument("case")
    check.set_defaults(run=command_check)

    stream = commands.add_parser("stream", help="write the ingress beats of one or two cases")
    stream.add_argument("out")
    stream.add_argument("cases", nargs="+")
    stream.set_defaults(run=command_stream)

    compare = commands.add_parser("compare", help="compare an observed egress dump with the model")
    compare.add_argument("expected")
    compare.add_argument("observed")
    compare.add_argument("--limit", type=int, default=20)
    compare.set_defaults(run=command_compare)

    generate = commands.add_parser("random", help="write a random case with its expected files")
    generate.add_argument("out")
    generate.add_argument("--width", type=int, required=True)
    generate.add_argument("--height", type=int, required=True)
    generate.add_argument("--seed", type=int, default=1)
    generate.add_argument("--table-seed", type=int, default=0)
    generate.add_argument("--amplitude", type=int, default=UNIT)
    generate.add_argument("--color", type=int, default=0, choices=range(COLORS))
    generate.add_argument("--tag", type=int, default=0, choices=range(4))
    generate.set_defaults(run=command_random)

    arguments = parser.parse_args(argv)
    try:
        return arguments.run(arguments)
    except (OSError, ValueError) as error:
        print("ERROR %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
