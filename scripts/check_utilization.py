#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_utilization.py - partition utilization of a layout
# ----------------------------------------------------------------------------
"""Usage: check_utilization.py --def LAYOUT.def --lef FILE... [--final] [--target PCT] [--tolerance PCT]

Utilization is the area of the placed standard cells (taps and tie cells
included, LEF class CORE SPACER, that is fill and decap, left out) plus the
macro area (class BLOCK), over the core. The core is the bounding box of
the rows and the macros, since the rows stop at the macros' halos.
The figure is always printed. With --final the run fails outside the target
(52%) by more than the tolerance (1 point).
"""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def lef_classes(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise Unreadable(f"{path}: macro {name} has no CLASS or SIZE")
            masters[name] = (" ".join(kind.group(1).split()), float(size.group(1)), float(size.group(2)))
    return masters


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--final", action="store_true")
    parser.add_argument("--target", type=float, default=52.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    args = parser.parse_args(argv[1:])

    try:
        masters = lef_classes(args.lef)
        text = open(args.layout).read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
        if not units or not section:
            raise Unreadable("no UNITS or COMPONENTS section")
        scale = float(units.group(1))

        # rows
        boxes = []
        row_pattern = r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
        for x, y, columns, rows, step_x, step_y in re.findall(row_pattern, text, re.M):
            x, y = int(x) / scale, int(y) / scale
            width = int(columns) * int(step_x) / scale
            height = max(int(rows) - 1, 0) * int(step_y) / scale
            boxes.append((x, y, x + width, y + height))
        if not boxes:
            raise Unreadable("no ROW statements")
        row_height = min(kind[2] for kind in masters.values() if kind[0].startswith("CORE"))
        boxes = [(x0, y0, x1, y1 + row_height) for x0, y0, x1, y1 in boxes]

        # components
        statements = [part.strip() for part in section.group(2).split(";")]
        if statements[-1]:
            raise Unreadable(f"unterminated component: {statements[-1][:60]}")
        count = {"cells": 0, "macros": 0, "fill": 0}
        area = {"cells": 0.0, "macros": 0.0, "fill": 0.0}
        for statement in statements[:-1]:
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                raise Unreadable(f"unparsed component: {statement[:60]}")
            name, master = words[1], words[2] if len(words) > 2 else ""
            if master not in masters:
                raise Unreadable(f"{name}: no LEF gives {master}")
            kind, width, height = masters[master]
            placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if not placed:
                raise Unreadable(f"{name} is not placed")
            if kind == "CORE SPACER":
                group = "fill"
            elif kind.startswith("BLOCK"):
                group = "macros"
                x, y = int(placed.group(2)) / scale, int(placed.group(3)) / scale
                turned = placed.group(4) in ("E", "W", "FE", "FW")
                boxes.append((x, y, x + (height if turned else width), y + (width if turned else height)))
            elif kind.startswith("CORE"):
                group = "cells"
            else:
                raise Unreadable(f"{name}: class {kind} of {master} is not counted")
            count[group] += 1
            area[group] += width * height
        if count["cells"] == 0:
            raise Unreadable("no standard cells")
    except (OSError, Unreadable, ValueError) as error:
        print(f"UTILIZATION FAIL: {args.layout}: {error}")
        return 1

    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (area["cells"] + area["macros"]) / core_area
    print(f"layout       {args.layout}")
    print(f"core         {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f} um, {core_area:.1f} um2")
    print(f"cells        {count['cells']:7d}  {area['cells']:10.1f} um2  (taps and ties included)")
    print(f"macros       {count['macros']:7d}  {area['macros']:10.1f} um2")
    print(f"fill, decap  {count['fill']:7d}  {area['fill']:10.1f} um2  (not counted)")
    print(f"utilization  {utilization:.2f}%  (target {args.target:g} +/- {args.tolerance:g})")
    if not args.final:
        print("UTILIZATION MEASURED (judged only with --final)")
        return 0
    if abs(utilization - args.target) > args.tolerance:
        print(f"UTILIZATION FAIL: {utilization:.2f}% is outside {args.target:g} +/- {args.tolerance:g}%")
        return 1
    print("UTILIZATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
