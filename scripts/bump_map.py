#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_map.py - bump table and picture of the top
# ----------------------------------------------------------------------------
"""Usage: bump_map.py --bumps BUMPS.txt --def FINAL.def --lef LEF... --out RST --image PNG [--run NAME]

Reads the bump list that the power grid step writes (lines "NET LAYER X Y",
um) and the die, the blocks and the PLL's placement blockage from the top's
DEF. Writes a reST table of every rail's bumps and a PNG of the die. Fails
on a missing file, an unparsed line, or a bump with no pin of its net in
the DEF.
"""

import argparse
import struct
import sys
import textwrap
import zlib
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_read import Unreadable, placed_box, read_def, read_lef  # noqa: E402

GENERATOR = "scripts/bump_map.py"

RAIL_COLOURS = {"VDD": (200, 30, 30), "VSS": (30, 70, 200), "VDD_PLL": (190, 0, 190), "VSS_PLL": (0, 150, 150)}
BLOCK_COLOURS = {"partition": ((205, 222, 240), (70, 100, 140)), "block": ((250, 175, 80), (150, 90, 20)),
                 "halo": ((255, 232, 190), (200, 140, 60))}
SPARE_COLOURS = [(120, 120, 0), (0, 130, 0), (120, 60, 0)]
SCALE = 2
MARGIN = 24
LEGEND = 230

# 5 x 7 glyphs, one row a number, bit 4 on the left
GLYPHS = {
    "0": (0x0E, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0E), "1": (0x04, 0x0C, 0x04, 0x04, 0x04, 0x04, 0x0E),
    "2": (0x0E, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1F), "3": (0x1F, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0E),
    "4": (0x02, 0x06, 0x0A, 0x12, 0x1F, 0x02, 0x02), "5": (0x1F, 0x10, 0x1E, 0x01, 0x01, 0x11, 0x0E),
    "6": (0x06, 0x08, 0x10, 0x1E, 0x11, 0x11, 0x0E), "7": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    "8": (0x0E, 0x11, 0x11, 0x0E, 0x11, 0x11, 0x0E), "9": (0x0E, 0x11, 0x11, 0x0F, 0x01, 0x02, 0x0C),
    "A": (0x0E, 0x11, 0x11, 0x11, 0x1F, 0x11, 0x11), "B": (0x1E, 0x11, 0x11, 0x1E, 0x11, 0x11, 0x1E),
    "C": (0x0E, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0E), "D": (0x1C, 0x12, 0x11, 0x11, 0x11, 0x12, 0x1C),
    "E": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x1F), "F": (0x1F, 0x10, 0x10, 0x1E, 0x10, 0x10, 0x10),
    "G": (0x0E, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0F), "H": (0x11, 0x11, 0x11, 0x1F, 0x11, 0x11, 0x11),
    "I": (0x0E, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0E), "J": (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0C),
    "K": (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11), "L": (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1F),
    "M": (0x11, 0x1B, 0x15, 0x15, 0x11, 0x11, 0x11), "N": (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    "O": (0x0E, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "P": (0x1E, 0x11, 0x11, 0x1E, 0x10, 0x10, 0x10),
    "Q": (0x0E, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0D), "R": (0x1E, 0x11, 0x11, 0x1E, 0x14, 0x12, 0x11),
    "S": (0x0F, 0x10, 0x10, 0x0E, 0x01, 0x01, 0x1E), "T": (0x1F, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    "U": (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0E), "V": (0x11, 0x11, 0x11, 0x11, 0x11, 0x0A, 0x04),
    "W": (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0A), "X": (0x11, 0x11, 0x0A, 0x04, 0x0A, 0x11, 0x11),
    "Y": (0x11, 0x11, 0x11, 0x0A, 0x04, 0x04, 0x04), "Z": (0x1F, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1F),
    "_": (0, 0, 0, 0, 0, 0, 0x1F), "-": (0, 0, 0, 0x1F, 0, 0, 0), ".": (0, 0, 0, 0, 0, 0x0C, 0x0C),
    " ": (0, 0, 0, 0, 0, 0, 0), "(": (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ")": (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08), ",": (0, 0, 0, 0, 0x0C, 0x04, 0x08),
    "/": (0x01, 0x01, 0x02, 0x04, 0x08, 0x10, 0x10), ":": (0, 0x0C, 0x0C, 0, 0x0C, 0x0C, 0),
}


# ============================================================================
# Inputs
# ============================================================================
def read_bumps(path, written):
    """[(net, layer, x, y)], and the coordinates as written, by value."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    bumps = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        words = line.split()
        try:
            if len(words) != 4:
                raise ValueError
            bumps.append((words[0], words[1], float(words[2]), float(words[3])))
            written[bumps[-1][2:]] = (words[2], words[3])
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line: {line[:60]}")
    if not bumps:
        raise Unreadable(f"{path} lists no bump")
    return bumps


def bump_pins(bumps, layout):
    """The DEF pin shape (layer, width, height) under each bump."""
    pins = defaultdict(list)
    for pin in layout["pins"]:
        if pin["origin"] and pin["shapes"]:
            pins[pin["net"]].append(pin)
    shapes = []
    for net, layer, x, y in bumps:
        match = [pin for pin in pins[net]
                 if abs(pin["origin"][0] - x) <= 0.1 and abs(pin["origin"][1] - y) <= 0.1]
        if not match:
            raise Unreadable(f"bump {net} at ({x}, {y}) has no pin of its net in the DEF")
        shape = match[0]["shapes"][0]
        if shape[0] != layer:
            raise Unreadable(f"bump {net} at ({x}, {y}) is on {layer}, its pin on {shape[0]}")
        shapes.append((shape[0], round(shape[3] - shape[1], 3), round(shape[4] - shape[2], 3)))
    return shapes


def blocks(layout, macros):
    """[(instance, master, box)] of the placed blocks."""
    found = []
    for component in layout["components"]:
        master = macros.get(component["master"])
        if master and (master["class"] or "").startswith("BLOCK"):
            found.append((component["name"], component["master"],
                          placed_box(component["origin"], component["orient"], master["size"])))
    return found


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def pitch(values):
    """The most common step between neighbouring distinct values."""
    values = sorted(set(round(value, 3) for value in values))
    steps = Counter(round(b - a, 3) for a, b in zip(values, values[1:]))
    return steps.most_common(1)[0][0] if steps else None


# ============================================================================
# Picture
# ============================================================================
class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.rows = [bytearray(b"\xff" * (3 * width)) for _ in range(height)]

    def rect(self, x1, y1, x2, y2, colour):
        x1, x2 = max(0, int(x1)), min(self.width, int(x2))
        for y in range(max(0, int(y1)), min(self.height, int(y2))):
            self.rows[y][3 * x1:3 * x2] = bytes(colour) * (x2 - x1)

    def frame(self, x1, y1, x2, y2, colour, width=2):
        self.rect(x1, y1, x2, y1 + width, colour)
        self.rect(x1, y2 - width, x2, y2, colour)
        self.rect(x1, y1, x1 + width, y2, colour)
        self.rect(x2 - width, y1, x2, y2, colour)

    def disc(self, cx, cy, radius, colour, edge=(0, 0, 0)):
        for y in range(int(cy - radius) - 1, int(cy + radius) + 2):
            for x in range(int(cx - radius) - 1, int(cx + radius) + 2):
                distance = ((x + 0.5 - cx) ** 2 + (y + 0.5 - cy) ** 2) ** 0.5
                if distance <= radius and 0 <= x < self.width and 0 <= y < self.height:
                    self.rows[y][3 * x:3 * x + 3] = bytes(edge if distance > radius - 1.5 else colour)

    def text(self, x, y, words, colour=(0, 0, 0), size=2):
        for index, char in enumerate(words.upper()):
            glyph = GLYPHS.get(char, GLYPHS[" "])
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        left = x + (6 * index + column) * size
                        self.rect(left, y + row * size, left + size, y + (row + 1) * size, colour)

    def png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        note = b"Comment\x00" + f"generated by {GENERATOR}".encode()
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", note)
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(path, die, placed, halos, bumps, shapes, colours, counts, title):
    width = int(die[2] * SCALE) + 2 * MARGIN + LEGEND
    height = int(die[3] * SCALE) + 2 * MARGIN

    def px(x):
        return MARGIN + x * SCALE

    def py(y):
        return MARGIN + (die[3] - y) * SCALE

    canvas = Canvas(width, height)
    canvas.rect(px(die[0]), py(die[3]), px(die[2]), py(die[1]), (240, 240, 240))
    for box in halos:
        fill, edge = BLOCK_COLOURS["halo"]
        canvas.rect(px(box[0]), py(box[3]), px(box[2]), py(box[1]), fill)
        canvas.frame(px(box[0]), py(box[3]), px(box[2]), py(box[1]), edge, 1)
    copies = Counter(master for _, master, _ in placed)
    labels = []
    for name, master, box in placed:
        if copies[master] > 1:
            fill, edge = BLOCK_COLOURS["partition"]
            labels.append((name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, edge))
        else:
            fill, edge = BLOCK_COLOURS["block"]
            above = max([rect[3] for rect in halos if box[0] >= rect[0] and box[2] <= rect[2]] + [box[3]])
            labels.append((master, (box[0] + box[2]) / 2, above + 6, edge))
        canvas.rect(px(box[0]), py(box[3]), px(box[2]), py(box[1]), fill)
        canvas.frame(px(box[0]), py(box[3]), px(box[2]), py(box[1]), edge)
    canvas.frame(px(die[0]), py(die[3]), px(die[2]), py(die[1]), (0, 0, 0))
    for (net, _, x, y), (_, strap_width, strap_length) in zip(bumps, shapes):
        canvas.disc(px(x), py(y), max(strap_width, strap_length) * SCALE / 2, colours[net])
    for label, x, y, colour in labels:
        left, top = px(x) - 6 * len(label), py(y) - 7
        canvas.rect(left - 4, top - 4, left + 12 * len(label) + 2, top + 18, (255, 255, 255))
        canvas.text(left, top, label, colour)

    # legend
    left = int(px(die[2])) + 24
    canvas.text(left, MARGIN, title)
    top = MARGIN + 36
    for net in sorted(colours, key=lambda net: (-counts[net], net)):
        canvas.disc(left + 10, top + 7, 9, colours[net])
        canvas.text(left + 28, top, f"{net} {counts[net]}")
        top += 34
    top += 16
    kinds = [(master, BLOCK_COLOURS["partition" if count > 1 else "block"]) for master, count in copies.items()]
    for name, (fill, edge) in kinds + ([("halo", BLOCK_COLOURS["halo"])] if halos else []):
        canvas.rect(left, top, left + 20, top + 14, fill)
        canvas.frame(left, top, left + 20, top + 14, edge, 1)
        canvas.text(left + 28, top, name)
        top += 34
    top += 16
    canvas.rect(left, top, left + 50 * SCALE, top + 4, (0, 0, 0))
    canvas.text(left, top + 12, "50 UM")
    canvas.png(path)


# ============================================================================
# Table
# ============================================================================
def table(header, rows, align):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) if side == "l" else str(value).rjust(width)
                         for value, width, side in zip(row, widths, align)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def paragraph(text):
    return textwrap.fill(text, 78) + "\n\n"


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--run", default="")
    args = parser.parse_args(argv[1:])

    try:
        written = {}
        bumps = read_bumps(args.bumps, written)
        macros = read_lef(args.lef)
        layout = read_def(args.layout)
        shapes = bump_pins(bumps, layout)
        placed = blocks(layout, macros)
    except Unreadable as error:
        print(f"BUMP MAP FAIL: {error}")
        return 1
    if not placed:
        print(f"BUMP MAP FAIL: {args.layout} places no block of the LEF files")
        return 1
    halos = [rect for blockage in layout["blockages"] if blockage["kind"] == "PLACEMENT"
             and blockage["component"] for rect in blockage["rects"]]

    rails = sorted({net for net, *_ in bumps}, key=lambda net: (net.endswith("_PLL"), net))
    spare = iter(SPARE_COLOURS)
    colours = {net: RAIL_COLOURS.get(net) or next(spare) for net in rails}
    counts = Counter(net for net, *_ in bumps)
    layers = sorted({shape[0] for shape in shapes})
    draw(args.image, layout["die"], placed, halos, bumps, shapes, colours, counts, "bumps on " + " ".join(layers))

    # where each bump lies
    regions = [name for name, _, box in sorted(placed, key=lambda block: (-round(block[2][3]), block[2][0]))]
    where = Counter()
    for net, _, x, y in bumps:
        region = next((name for name, _, box in placed if inside(x, y, box)), "spine")
        where[net, region] += 1

    header = ["Rail", "Bumps"] + [f"``{name}``" for name in regions] + ["Spine and channels", "Pitch (um)"]
    rows = []
    for net in rails:
        xs = [x for other, _, x, _ in bumps if other == net]
        ys = [y for other, _, _, y in bumps if other == net]
        step = pitch(xs + ys) if counts[net] > 1 else None
        rows.append([f"``{net}``", counts[net]] + [where[net, name] or "" for name in regions]
                    + [where[net, "spine"] or "", f"{step:.1f}" if step else ""])
    rows.append(["total", len(bumps)] + [sum(where[net, name] for net in rails) or "" for name in regions]
                + [sum(where[net, "spine"] for net in rails) or "", ""])
    count_table = table(header, rows, "lr" + "r" * len(regions) + "rr")

    rows = []
    for net in rails:
        lines = defaultdict(list)
        for other, _, x, y in bumps:
            if other == net:
                lines[y].append(x)
        for y in sorted(lines):
            rows.append([f"``{net}``", written[lines[y][0], y][1],
                         ", ".join(written[x, y][0] for x in sorted(lines[y]))])
    place_table = table(["Rail", "y (um)", "x (um)"], rows, "lrl")

    die = layout["die"]
    run = f" (run {args.run})" if args.run else ""
    sizes = sorted({(shape[1], shape[2]) for shape in shapes})
    with open(args.out, "w") as out:
        name = args.out.rsplit("/", 1)[-1]
        rule = "-" * 76
        out.write(f".. {rule}\n.. {name} - bumps of every rail, generated by {GENERATOR}\n.. {rule}\n\n")
        out.write(paragraph(
            f"The die of {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um carries {len(bumps)} bumps{run}, "
            f"each a pin on {', '.join(layers)} of "
            + " or ".join(f"{w:g} x {h:g} um" for w, h in sizes)
            + ". The bumps of each rail and the footprint under them are given below. The spine "
            "column counts the bumps over the spine, the channels and the die's margins."))
        out.write(count_table + "\n\n")
        out.write(paragraph("The centre of every bump, in um from the die's lower-left corner, is given "
                            "below, one line for each row of a rail's bumps."))
        out.write(place_table + "\n")
    print(count_table)
    print(f"BUMP MAP PASS: {len(bumps)} bumps, {args.out}, {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
