#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py - static IR drop map of one rail as a PNG
# ----------------------------------------------------------------------------
"""Draws the drop of every grid node that sign-off's IR analysis wrote.

Each pixel holds the worst drop of the nodes inside it, on a scale from zero
(dark blue) to the given full scale (red); bumps are drawn as white marks.
"""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = np.array([[20, 20, 110], [0, 170, 220], [40, 190, 60], [240, 220, 0], [220, 30, 20]], float)
    position = np.clip(fraction, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def read_sources(script):
    """Feed points from sign-off's IR script: layer and box in nm."""
    text = open(script).read()
    match = re.search(r"set ::so::sources \[list (.*)\]\s*$", text, re.M)
    if not match:
        sys.exit(f"ir_map: no source list in {script}")
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))
    if not boxes:
        sys.exit(f"ir_map: unparsed source list in {script}")
    return [tuple(int(value) / 1000 for value in box[1:]) for box in boxes]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of sign-off's ir folder")
    parser.add_argument("output")
    parser.add_argument("--script", help="NET.tcl of the same folder, for the feed points")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the rail is a ground")
    parser.add_argument("--full-scale", type=float, default=0.03, help="drop in V drawn red")
    parser.add_argument("--pixel", type=float, default=1.0, help="um per pixel")
    parser.add_argument("--zoom", type=int, default=2, help="screen pixels per pixel")
    parser.add_argument("--macro", default="u_part_", help="prefix of hard blocks drawn as a square at their node")
    args = parser.parse_args()

    xs, ys, drops, macros = [], [], [], []
    try:
        file = open(args.voltages)
    except OSError as error:
        sys.exit(f"ir_map: {error}")
    with file:
        for row in csv.DictReader(file):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"ir_map: unparsed line in {args.voltages}: {row}")
            xs.append(x)
            ys.append(y)
            drops.append(volts if args.ground else args.supply - volts)
            if args.macro and row["Instance"].startswith(args.macro):
                macros.append((x, y, drops[-1]))
    if not drops:
        sys.exit(f"ir_map: no nodes in {args.voltages}")

    xs, ys, drops = np.array(xs), np.array(ys), np.array(drops)
    width = int(np.ceil(xs.max() / args.pixel)) + 1
    height = int(np.ceil(ys.max() / args.pixel)) + 1
    grid = np.full((height, width), -1.0)
    columns = (xs / args.pixel).astype(int)
    rows = (height - 1 - (ys / args.pixel)).astype(int)
    np.maximum.at(grid, (rows, columns), drops)

    image = colour(grid / (args.supply * args.full_scale))
    image[grid < 0] = (0, 0, 0)
    # A hard block's supply pins share one node in the analysis.
    size = int(5 / args.pixel)
    for x, y, drop in macros:
        column, row = int(x / args.pixel), int(height - 1 - y / args.pixel)
        image[row - size - 1:row + size + 2, column - size - 1:column + size + 2] = (255, 255, 255)
        image[row - size:row + size + 1, column - size:column + size + 1] = colour(np.array(drop / (args.supply * args.full_scale)))
    if args.script:
        for x1, y1, x2, y2 in read_sources(args.script):
            c1, c2 = int(x1 / args.pixel), int(x2 / args.pixel) + 1
            r1, r2 = int(height - 1 - y2 / args.pixel), int(height - 1 - y1 / args.pixel) + 1
            image[max(r1, 0):r2, max(c1 - 1, 0):c2 + 1] = (255, 255, 255)

    image = np.repeat(np.repeat(image, args.zoom, axis=0), args.zoom, axis=1)
    write_png(args.output, image)
    worst = int(np.argmax(drops))
    print(f"{args.voltages}: {len(drops)} nodes, worst {drops[worst] * 1000:.2f} mV "
          f"({drops[worst] / args.supply * 100:.2f}%) at ({xs[worst]:.1f}, {ys[worst]:.1f})")


if __name__ == "__main__":
    main()
