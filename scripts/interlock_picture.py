#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# interlock_picture.py - picture of the interlock ECO's spares and wiring
# ----------------------------------------------------------------------------
"""Usage: interlock_picture.py START.def FINAL.def ASSIGNMENT.txt OUT.png [--window X0 Y0 X1 Y1]

Draws the standard cells of a window of the top, the spares that the ECO
uses in red and the free ones in orange, and the wiring of every net that
the assignment lists as changed. New wiring is coloured by layer, and the
wiring that a net keeps from the start is drawn in grey. Prints the counts
of what was drawn and fails when a listed net or spare is not in the DEF.
"""

import argparse
import os
import re
import sys
from collections import Counter

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import write_png  # noqa: E402

LAYER_COLOURS = {"M1": (150, 150, 150), "M2": (60, 200, 90), "M3": (70, 130, 255),
                 "M4": (240, 210, 40), "M5": (230, 80, 230)}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def fail(message):
    sys.exit(f"interlock_picture: {message}")


def read_assignment(path):
    spares, nets = [], []
    for line in open(path):
        words = line.split()
        if len(words) >= 4 and not line.startswith("#") and words[0] != "gate":
            spares.append(words[1])
        elif len(words) >= 3 and words[0] == "#" and words[1] in ("new", "gains", "loses", "tie"):
            if words[2] not in nets:
                nets.append(words[2])
    if not spares or not nets:
        fail(f"{path} lists no spare or no changed net")
    return spares, nets


def read_layout(path, wanted):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
    cells = {}
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end]):
        cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / scale,
                                                   int(match.group(4)) / scale)
    start, end = text.index("\nNETS"), text.index("END NETS")
    wiring = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if name not in wanted:
            continue
        segments = []
        for statement in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            layer = statement.split()[0]
            points, last = [], None
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement.split("RECT")[0]):
                x = last[0] if x == "*" else int(x) / scale
                y = last[1] if y == "*" else int(y) / scale
                last = (x, y)
                points.append(last)
            segments += [(layer, a, b) for a, b in zip(points, points[1:])]
        wiring[name] = segments
    return cells, wiring


def covered(segment, old_segments):
    """True when an old segment of the same layer holds the whole segment,
    since the router splits an old segment where it joins a branch"""
    layer, (ax, ay), (bx, by) = segment
    for old_layer, (cx, cy), (dx, dy) in old_segments:
        if old_layer != layer:
            continue
        if ay == by == cy == dy and min(cx, dx) <= min(ax, bx) and max(ax, bx) <= max(cx, dx):
            return True
        if ax == bx == cx == dx and min(cy, dy) <= min(ay, by) and max(ay, by) <= max(cy, dy):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("assignment")
    parser.add_argument("output")
    parser.add_argument("--window", nargs=4, type=float, default=(125.0, 225.0, 200.0, 335.0))
    parser.add_argument("--pixel", type=float, default=0.06, help="um per pixel")
    args = parser.parse_args()

    spares, nets = read_assignment(args.assignment)
    cells, wiring = read_layout(args.final, set(nets))
    start_wiring = read_layout(args.start, set(nets))[1]
    missing = [net for net in nets if net not in wiring] + [spare for spare in spares if spare not in cells]
    if missing:
        fail(f"not in {args.final}: {' '.join(missing[:5])}")

    x0, y0, x1, y1 = args.window
    width, height = int((x1 - x0) / args.pixel) + 1, int((y1 - y0) / args.pixel) + 1
    image = np.full((height, width, 3), 16, np.uint8)

    def box(x_low, y_low, x_high, y_high, rgb):
        c1, c2 = max(int((x_low - x0) / args.pixel), 0), min(int((x_high - x0) / args.pixel), width - 1)
        r1, r2 = max(int((y1 - y_high) / args.pixel), 0), min(int((y1 - y_low) / args.pixel), height - 1)
        if c1 <= c2 and r1 <= r2:
            image[r1:r2 + 1, c1:c2 + 1] = rgb

    # cells of the window
    for name, (master, x, y) in cells.items():
        if master.startswith(PHYSICAL):
            continue
        if name in spares:
            continue
        elif name.startswith("spare_"):
            rgb = (200, 120, 30)
        else:
            rgb = (70, 70, 70)
        box(x + 0.02, y + 0.02, x + 0.3, y + 0.25, rgb)

    # kept wiring, then new wiring, lower layers first
    drawn = Counter()
    half = 0.05
    for new in (False, True):
        for layer in sorted(LAYER_COLOURS, key=lambda name: int(name[1:])):
            for net in nets:
                for segment in wiring[net]:
                    segment_layer, (ax, ay), (bx, by) = segment
                    if segment_layer != layer or covered(segment, start_wiring.get(net, [])) == new:
                        continue
                    box(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half,
                        LAYER_COLOURS[layer] if new else (110, 110, 130))
                    drawn[layer if new else "kept"] += 1

    # used spares on top
    for name in spares:
        master, x, y = cells[name]
        box(x - 0.3, y - 0.3, x + 0.6, y + 0.55, (235, 40, 30))

    write_png(args.output, image)
    print(f"{len(spares)} spares used, {len(nets)} changed nets, new segments by layer and kept ones: "
          + " ".join(f"{layer} {count}" for layer, count in sorted(drawn.items())))


if __name__ == "__main__":
    main()
