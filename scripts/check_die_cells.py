#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_die_cells.py - standard cells of the die and spare share
# ----------------------------------------------------------------------------
"""Usage: check_die_cells.py --part PART.def --top TOP.def [--copies N]
                          [--max N] [--spare-min PCT] [--spare-max PCT]

Counts the standard cells of the partition's and the top's final DEF, taps,
fill and decap left out, and the spare cells among them (instances named
spare_*). The die holds N copies of the partition (default 4) and the top.
Fails when the die's cells less the spares exceed --max, when a level's
spare share lies outside --spare-min to --spare-max percent, or when a DEF
can't be read.
"""

import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ValueError(str(error))
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    statements = [part.strip() for part in section.group(2).split(";")]
    if statements[-1] or len(statements) - 1 != int(section.group(1)):
        raise ValueError(f"{path}: {len(statements) - 1} components read, {section.group(1)} declared")
    cells = spares = 0
    for statement in statements[:-1]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"unparsed component: {statement[:60]}")
        name, master = words[1], words[2]
        if master.startswith(PHYSICAL) or not re.search(r"_ASAP7_75t_(SL|L|R)$", master):
            continue
        cells += 1
        if name.startswith("spare_"):
            spares += 1
    if not cells:
        raise ValueError(f"{path} holds no standard cell")
    return cells, spares


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--max", type=int, default=130000)
    parser.add_argument("--spare-min", type=float, default=0.5)
    parser.add_argument("--spare-max", type=float, default=2.0)
    args = parser.parse_args(argv[1:])

    try:
        levels = {"ed_part": count(args.part), "allium_ed": count(args.top)}
    except ValueError as error:
        print(f"DIE CELLS FAIL: {error}")
        return 1

    failed = []
    for level, (cells, spares) in levels.items():
        share = 100.0 * spares / cells
        print(f"{level:<10} {cells:7d} cells, {spares:5d} spare ({share:.2f}%), {cells - spares:7d} without spares")
        if not args.spare_min <= share <= args.spare_max:
            failed.append(f"{level} spare share {share:.2f}% outside {args.spare_min:g} to {args.spare_max:g}%")
    part_cells, part_spares = levels["ed_part"]
    top_cells, top_spares = levels["allium_ed"]
    die = args.copies * (part_cells - part_spares) + top_cells - top_spares
    print(f"die        {die:7d} cells without taps, fill and spares ({args.copies} partitions and the top), at most {args.max}")
    if die > args.max:
        failed.append(f"the die holds {die} cells, more than {args.max}")
    for reason in failed:
        print(f"DIE CELLS FAIL: {reason}")
    if failed:
        return 1
    print("DIE CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
