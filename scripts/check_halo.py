#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_halo.py - the PLL halo holds no cell and no foreign wire
# ----------------------------------------------------------------------------
"""Usage: check_halo.py --def LAYOUT.def --pll-lef PLL.lef --lef CELLS.lef... [options]

Options:
  --instance NAME     the PLL instance (default u_pll)
  --halo UM           the halo width (default 10)
  --opening UM        half width of the opening in front of each pin (default 0.084)
  --routed            fail when the layout holds no routed signal wire

Fails (exit 1) when a cell, a die pin, a signal wire or via of another net,
or a core supply wire lies in the halo or over the PLL, when a PLL net leaves
the opening in front of its own pin, and when the layout can't be read.
"""

import argparse
import re
import sys

SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
CORE_SUPPLIES = {"VDD", "VSS"}


class Unreadable(Exception):
    pass


def sections(text, name):
    found = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return found.group(1) if found else None


def statements(body):
    """The '- ...' statements of a DEF section, each ending in ';'."""
    parts = [part.strip() for part in body.split(";")]
    if parts and parts[-1]:
        raise Unreadable(f"unterminated statement: {parts[-1][:60]}")
    result = []
    for part in parts[:-1]:
        if not part.startswith("-"):
            raise Unreadable(f"unparsed line: {part[:60]}")
        result.append(part[1:].strip())
    return result


def lef_macros(paths):
    """{macro: (width, height, {pin: [(layer, x1, y1, x2, y2)]})} from LEF files."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                raise Unreadable(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1[ \t]*$", body, re.M | re.S):
                shapes, layer = [], None
                for line in pin_body.splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        shapes.append((layer, *map(float, words[1:5])))
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                pins[pin] = (use.group(1) if use else "SIGNAL", shapes)
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


def placed_box(x, y, orient, width, height):
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def transform(box, origin, orient, width, height):
    """A rectangle of a macro in die coordinates."""
    x1, y1, x2, y2 = box
    ox, oy = origin
    table = {
        "N":  lambda x, y: (x, y),
        "S":  lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
    }
    if orient not in table:
        raise Unreadable(f"the PLL's orientation {orient} is not handled")
    (ax, ay), (bx, by) = table[orient](x1, y1), table[orient](x2, y2)
    return (ox + min(ax, bx), oy + min(ay, by), ox + max(ax, bx), oy + max(ay, by))


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def crosses(box, area):
    """Whether a centreline (a point, a line or a rectangle) enters the inside of the area."""
    return not (box[2] <= area[0] + 1e-6 or box[0] >= area[2] - 1e-6 or box[3] <= area[1] + 1e-6 or box[1] >= area[3] - 1e-6)


def inside(point, box):
    return box[0] - 1e-6 <= point[0] <= box[2] + 1e-6 and box[1] - 1e-6 <= point[1] <= box[3] + 1e-6


def routing(text):
    """[(layer or via, [points])] of a net's routing statements, in um after scaling by the caller."""
    pieces = []
    for chunk in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", text)[1:]:
        words = re.findall(r"\(|\)|[^\s()]+", chunk)
        if not words:
            continue
        layer, points, via, index = words[0], [], None, 1
        while index < len(words) and words[index] != "(":
            index += 1  # width, SHAPE, STYLE and so on
        last = None
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                if len(values) < 2:
                    raise Unreadable(f"unparsed point in {chunk[:60]}")
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                last = (x, y)
                points.append(last)
                index = close + 1
            elif word == "RECT":
                # A patch: a box given by two offsets from the last point,
                # kept as a piece of its own from corner to corner.
                start = words.index("(", index)
                close = words.index(")", start)
                values = words[start + 1:close]
                if len(values) != 4 or last is None:
                    raise Unreadable(f"unparsed patch in {chunk[:60]}")
                offsets = [float(value) for value in values]
                corners = [(last[0] + offsets[0], last[1] + offsets[1]), (last[0] + offsets[2], last[1] + offsets[3])]
                pieces.append((layer, corners, None))
                index = close + 1
            elif word == "+":
                break
            else:
                via = word
                index += 1
        pieces.append((layer, points, via))
    return pieces


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--pll-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--instance", default="u_pll")
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--opening", type=float, default=0.084)
    parser.add_argument("--routed", action="store_true")
    args = parser.parse_args(argv[1:])

    try:
        text = open(args.layout).read()
        macros = lef_macros([args.pll_lef] + args.lef)
    except OSError as error:
        print(f"HALO FAIL: {error}")
        return 1

    faults = []
    try:
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        components = sections(text, "COMPONENTS")
        if not units or not die or components is None:
            raise Unreadable("the DEF lacks UNITS, DIEAREA or COMPONENTS")
        scale = float(units.group(1))
        die_box = tuple(int(value) / scale for value in die.groups())

        # PLL and its halo
        places = {}
        for statement in statements(components):
            words = statement.split()
            name, master = words[0].replace("\\", ""), words[1]
            placed = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            places[name] = (master, placed)
        if args.instance not in places or not places[args.instance][1]:
            raise Unreadable(f"no placed instance {args.instance}")
        pll_master, placed = places[args.instance]
        if pll_master not in macros:
            raise Unreadable(f"{pll_master} is not in {args.pll_lef}")
        width, height, pins = macros[pll_master]
        origin = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
        orient = placed.group(3)
        pll = placed_box(*origin, orient, width, height)
        halo = (max(pll[0] - args.halo, die_box[0]), max(pll[1] - args.halo, die_box[1]),
                min(pll[2] + args.halo, die_box[2]), min(pll[3] + args.halo, die_box[3]))

        # the opening in front of each signal pin, from the PLL's edge to the halo's
        openings = {}
        for pin, (use, shapes) in pins.items():
            if use in ("POWER", "GROUND"):
                continue
            for layer, *box in shapes:
                x1, y1, x2, y2 = transform(box, origin, orient, width, height)
                centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
                if abs(y2 - pll[3]) < 1e-3:
                    lane = (centre_x - args.opening, y1, centre_x + args.opening, halo[3])
                elif abs(y1 - pll[1]) < 1e-3:
                    lane = (centre_x - args.opening, halo[1], centre_x + args.opening, y2)
                elif abs(x2 - pll[2]) < 1e-3:
                    lane = (x1, centre_y - args.opening, halo[2], centre_y + args.opening)
                else:
                    lane = (halo[0], centre_y - args.opening, x2, centre_y + args.opening)
                openings.setdefault(pin, []).append((layer, lane))
        if not openings:
            raise Unreadable(f"{pll_master} has no signal pin in {args.pll_lef}")

        # cells
        cells = 0
        for name, (master, where) in places.items():
            if name == args.instance or not where:
                continue
            if master not in macros:
                raise Unreadable(f"no LEF gives the size of {master} (pass its LEF with --lef)")
            cell_width, cell_height, _ = macros[master]
            box = placed_box(int(where.group(1)) / scale, int(where.group(2)) / scale, where.group(3), cell_width, cell_height)
            cells += 1
            if overlaps(box, halo):
                faults.append(f"cell {name} ({master}) at {box[0]:.3f} {box[1]:.3f} lies in the halo")

        # die pins
        pins_section = sections(text, "PINS")
        for statement in statements(pins_section) if pins_section else []:
            name = statement.split()[0]
            if re.search(r"\+\s*USE\s+(POWER|GROUND)", statement):
                continue  # bumps
            where = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if where and inside((int(where.group(1)) / scale, int(where.group(2)) / scale), halo):
                faults.append(f"die pin {name} lies in the halo")

        # signal wires
        segments = 0
        nets = sections(text, "NETS")
        for statement in statements(nets) if nets else []:
            name = statement.split()[0].replace("\\", "")
            own = {pin for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement) if inst.replace("\\", "") == args.instance}
            lanes = [lane for pin in own for lane in openings.get(pin, [])]
            for layer, points, via in routing(statement):
                segments += 1
                spans = [points[i:i + 2] for i in range(len(points) - 1)] if layer in SIGNAL_LAYERS else []
                spans += [[points[-1]]] if via and points else []
                for span in spans:
                    box = (min(p[0] for p in span) / scale, min(p[1] for p in span) / scale,
                           max(p[0] for p in span) / scale, max(p[1] for p in span) / scale)
                    if not crosses(box, halo):
                        continue
                    kind = f"via {via}" if len(span) == 1 else f"{layer} wire"
                    # only the part inside the halo must keep to the opening
                    part = (max(box[0], halo[0]), max(box[1], halo[1]), min(box[2], halo[2]), min(box[3], halo[3]))
                    if not own:
                        faults.append(f"net {name}: {kind} at {box[0]:.3f} {box[1]:.3f} in the halo")
                    elif not any((len(span) == 1 or wire_layer == layer) and inside(part[:2], lane) and inside(part[2:], lane)
                                 for wire_layer, lane in lanes):
                        faults.append(f"net {name}: {kind} at {box[0]:.3f} {box[1]:.3f} leaves its pin's opening")
        if args.routed and not segments:
            faults.append("the layout holds no routed signal wire")

        # core supply wires
        special = sections(text, "SPECIALNETS")
        supply_shapes = 0
        for statement in statements(special) if special else []:
            name = statement.split()[0]
            if name not in CORE_SUPPLIES:
                continue
            for layer, points, via in routing(statement):
                width_match = re.search(rf"{re.escape(layer)}\s+(\d+)", statement)
                for span in [points[i:i + 2] for i in range(max(len(points) - 1, 1))] if points else []:
                    supply_shapes += 1
                    # special wires end flush, so the width widens them sideways only
                    half = 0.0 if via else 0.5 * int(width_match.group(1)) / scale if width_match else 0.0
                    wide_y = half if span[0][1] == span[-1][1] else 0.0
                    wide_x = half if span[0][0] == span[-1][0] else 0.0
                    box = (min(p[0] for p in span) / scale - wide_x, min(p[1] for p in span) / scale - wide_y,
                           max(p[0] for p in span) / scale + wide_x, max(p[1] for p in span) / scale + wide_y)
                    if layer in ("M7", "M8", "M9") and overlaps(box, halo):
                        faults.append(f"{name}: {layer} supply wire at {box[0]:.3f} {box[1]:.3f} in the halo")
    except (Unreadable, ValueError, AttributeError) as error:
        print(f"HALO FAIL: {args.layout}: {error}")
        return 1

    print(f"PLL {args.instance} at {pll[0]:.3f} {pll[1]:.3f}, halo {halo[0]:.3f} {halo[1]:.3f} {halo[2]:.3f} {halo[3]:.3f} um")
    print(f"checked {cells} cells, {segments} routed signal pieces, {supply_shapes} core supply shapes")
    for fault in faults[:50]:
        print(f"  {fault}")
    if len(faults) > 50:
        print(f"  and {len(faults) - 50} more")
    print(f"HALO {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
