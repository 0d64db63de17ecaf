#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py - picture of an ECO's added cells
# ----------------------------------------------------------------------------
"""Draws the top's outline, its hard blocks and its standard cells, with the
cells that the ECO added (present in the final DEF but not in the start,
fill and taps aside) in red and enlarged. Prints the count of added cells by
master.
"""
import argparse
import os
import sys
from collections import Counter

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import write_png  # noqa: E402
from layout_read import Unreadable, placed_box, read_def, read_lef  # noqa: E402

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("final", help="DEF of the ECO's database")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the hard blocks")
    parser.add_argument("--pixel", type=float, default=0.35, help="um per pixel")
    args = parser.parse_args()

    try:
        start = read_def(args.start)
        final = read_def(args.final)
        macros = read_lef(args.lef)
    except Unreadable as error:
        sys.exit(f"eco_picture: {error}")

    start_names = {component["name"] for component in start["components"]}
    added = [component for component in final["components"]
             if component["name"] not in start_names and not component["master"].startswith(PHYSICAL)]
    if not added:
        sys.exit("eco_picture: the final DEF adds no cell to the start")

    x0, y0, x1, y1 = final["die"]
    width = int((x1 - x0) / args.pixel) + 1
    height = int((y1 - y0) / args.pixel) + 1
    image = np.zeros((height, width, 3), np.uint8)

    def box(rect, rgb, fill=True):
        c1 = max(int((rect[0] - x0) / args.pixel), 0)
        c2 = min(int((rect[2] - x0) / args.pixel), width - 1)
        r1 = max(int((y1 - rect[3]) / args.pixel), 0)
        r2 = min(int((y1 - rect[1]) / args.pixel), height - 1)
        if fill:
            image[r1:r2 + 1, c1:c2 + 1] = rgb
        else:
            image[r1:r2 + 1, [c1, c2]] = rgb
            image[[r1, r2], c1:c2 + 1] = rgb

    # hard blocks, then the start's cells, then the added ones
    for component in final["components"]:
        size = macros.get(component["master"], {}).get("size")
        if size and component["origin"]:
            rect = placed_box(component["origin"], component["orient"], size)
            box(rect, (40, 70, 90))
            box(rect, (140, 200, 230), fill=False)
    for component in final["components"]:
        if component["name"] in start_names and component["origin"] \
                and not component["master"].startswith(PHYSICAL) and component["master"] not in macros:
            x, y = component["origin"]
            box((x, y, x + 0.2, y + 0.27), (110, 110, 110))
    for component in added:
        x, y = component["origin"]
        box((x - 0.6, y - 0.6, x + 0.8, y + 0.9), (235, 40, 30))
    box((x0, y0, x1, y1), (200, 200, 200), fill=False)

    write_png(args.output, image)
    masters = Counter(component["master"] for component in added)
    print(f"{len(added)} cells added")
    for master, count in masters.most_common():
        print(f"  {master:28s} {count}")


if __name__ == "__main__":
    main()
