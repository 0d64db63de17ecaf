#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_channel.py - channel width between the partitions of a pair
# ----------------------------------------------------------------------------
"""Usage: check_channel.py --def TOP.def --lef PART.lef --pair A,B... [--max UM]

Reads the placed outlines of the partition instances from the top's DEF and
their size from the partition's LEF. The two partitions of a pair must face
each other across a gap of at most --max um (default 12). Fails on a wider
or overlapping pair, a pair that doesn't face, and an instance that is
missing or unplaced.
"""

import argparse
import re
import sys


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pair", action="append", required=True)
    parser.add_argument("--max", type=float, default=12.0)
    args = parser.parse_args(argv[1:])

    try:
        lef = open(args.lef).read()
        text = open(args.layout).read()
    except OSError as error:
        print(f"CHANNEL FAIL: {error}")
        return 1
    sizes = {name: (float(width), float(height)) for name, width, height in
             re.findall(r"^\s*MACRO\s+(\S+)\s*\n(?:.*\n)*?\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)}
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not sizes or not units:
        print("CHANNEL FAIL: no SIZE in the LEF or no UNITS in the DEF")
        return 1
    scale = float(units.group(1))

    # outlines
    outlines = {}
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s*SOURCE\s+\w+\s+)?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        outlines[name] = (x, y, x + width, y + height)

    faults = 0
    for pair in args.pair:
        names = pair.split(",")
        if len(names) != 2 or any(name not in outlines for name in names):
            print(f"CHANNEL FAIL: pair {pair}: an instance is missing or unplaced")
            faults += 1
            continue
        a, b = (outlines[name] for name in names)
        gap_x = max(b[0] - a[2], a[0] - b[2])
        gap_y = max(b[1] - a[3], a[1] - b[3])
        if gap_x > 0 and gap_y > 0:
            print(f"  pair {pair}: the outlines don't face each other")
            faults += 1
            continue
        if gap_x <= 0 and gap_y <= 0:
            print(f"  pair {pair}: the outlines overlap")
            faults += 1
            continue
        width = max(gap_x, gap_y)
        axis = "x" if gap_x > 0 else "y"
        verdict = "ok" if width <= args.max + 1e-6 else "over"
        print(f"  pair {pair}: channel {width:.3f} um along {axis}, {verdict}")
        faults += verdict == "over"
    if faults:
        print(f"CHANNEL FAIL: {faults} of {len(args.pair)} pairs (at most {args.max:g} um)")
        return 1
    print(f"CHANNEL PASS: {len(args.pair)} pairs, at most {args.max:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
