#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_vt.py - SLVT share of the standard cells of one level
# ----------------------------------------------------------------------------
"""Usage: check_vt.py LAYOUT.def [--max PCT] [--max-count N]

Counts the standard cells in the COMPONENTS of one level's DEF by threshold
voltage, from the ASAP7 name suffix (_L, _R, _SL). Every logic, sequential,
clock, buffer, hold and tie cell is counted. Taps, fill and decap are
physical only and left out, as are macros and hardened partitions (masters
without an ASAP7 suffix), which are listed. Fails when the SLVT share is
over --max (default 32), when the SLVT cells number more than --max-count,
or when the DEF can't be read.
"""

import argparse
import re
import sys
from collections import Counter

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("layout")
    parser.add_argument("--max", type=float, default=32.0)
    parser.add_argument("--max-count", type=int)
    args = parser.parse_args(argv[1:])

    try:
        text = open(args.layout).read()
    except OSError as error:
        print(f"VT FAIL: {error}")
        return 1
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        print(f"VT FAIL: {args.layout} has no COMPONENTS section")
        return 1
    statements = [part.strip() for part in section.group(2).split(";")]
    if statements[-1] or len(statements) - 1 != int(section.group(1)):
        print(f"VT FAIL: {args.layout}: {len(statements) - 1} components read, {section.group(1)} declared")
        return 1

    vts, physical, blocks = Counter(), Counter(), Counter()
    for statement in statements[:-1]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            print(f"VT FAIL: unparsed component: {statement[:60]}")
            return 1
        master = words[2]
        vt = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if master.startswith(PHYSICAL):
            physical[master.split("_")[0]] += 1
        elif vt:
            vts[{"L": "LVT", "R": "RVT", "SL": "SLVT"}[vt.group(1)]] += 1
        else:
            blocks[master] += 1

    counted = sum(vts.values())
    if not counted:
        print(f"VT FAIL: {args.layout} holds no standard cell")
        return 1
    print(f"layout      {args.layout}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{vt:<11} {vts[vt]:7d}  {100.0 * vts[vt] / counted:5.1f}%")
    print(f"counted     {counted:7d}  (every standard cell but taps, fill and decap)")
    for master, number in sorted(physical.items()):
        print(f"not counted {number:7d}  {master}")
    for master, number in sorted(blocks.items()):
        print(f"not counted {number:7d}  {master} (macro or partition)")
    slvt = 100.0 * vts["SLVT"] / counted
    if slvt > args.max:
        print(f"VT FAIL: SLVT {slvt:.1f}% is over {args.max:g}%")
        return 1
    if args.max_count is not None and vts["SLVT"] > args.max_count:
        print(f"VT FAIL: {vts['SLVT']} SLVT cells, more than {args.max_count}")
        return 1
    count = f", {vts['SLVT']} cells, at most {args.max_count}" if args.max_count is not None else ""
    print(f"VT PASS: SLVT {slvt:.1f}%, at most {args.max:g}%{count}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
