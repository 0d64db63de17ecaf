#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py - writes the mirrored test cases of release 1.1
# ----------------------------------------------------------------------------
"""Write the mirrored cases with the reference model of release 1.1.

Usage: make_cases.py MODEL_DIR OUT_DIR

MODEL_DIR holds the model with the mirror patch applied, as in the patched
source copy. Each case is written to OUT_DIR/NAME.
"""

import os
import random
import sys

# ----------------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------------

# Three code columns, so the middle one keeps its place and the outer two
# change sides.
# name              width height color tag seed amplitude
CASES = [
    ("mirror_96x32",     96,  32,    1,   2,  5,   8192),
]


def make(model, out, name, width, height, color, tag, seed, amplitude):
    case_files, ed_model = model
    rng = random.Random(seed)
    samples = ed_model.random_samples(width, height, rng, amplitude)
    tables = ed_model.random_tables(rng)
    case = case_files.Case(name, width, height, color, tag, tables, samples, mirror=1)

    directory = os.path.join(out, name)
    os.makedirs(directory, exist_ok=True)
    origin = "eco/mirror/make_cases.py (seed %d, amplitude %d, mirrored)" % (seed, amplitude)
    ed_model.write_case(directory, case, origin)
    for file_name, words in ed_model.expected_files(case).items():
        case_files.write_hex(os.path.join(directory, file_name), file_name, name, origin, words)


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__.strip())
    model_dir, out = argv
    sys.path.insert(0, model_dir)
    import case_files
    import ed_model
    if "mirror" not in case_files.Case._fields:
        sys.exit("make_cases: %s holds the model of release 1.0, not the patched one" % model_dir)

    for entry in CASES:
        make((case_files, ed_model), out, *entry)
        print("wrote %s" % entry[0])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
