#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_mix.py - cell counts, Vt shares and area of a netlist
# ----------------------------------------------------------------------------
"""Usage: cell_mix.py NETLIST TOP [--lef FILE]... [--max-slvt PCT] [--planned N]

Counts the standard cells of the top module of a flat gate netlist by kind
and threshold voltage. With --lef the area comes from the cells' LEF sizes.
With --max-slvt the run fails when the SLVT share of the cells is higher.
With --planned the count is also given against the planned number of cells.
"""

import re
import sys
from collections import Counter

VT_OF = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def instances(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        sys.exit(f"cell_mix: no module {top} in {path}")
    body = found.group(1)
    cells = Counter()
    for statement in body.split(";"):
        words = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if not words:
            continue
        if words.group(1) in ("input", "output", "inout", "wire", "assign", "reg", "module"):
            continue
        cells[words.group(1)] += 1
    if not cells:
        sys.exit(f"cell_mix: no instances in {top} of {path}")
    return cells


def kind(cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    return "logic"


def main(argv):
    args = argv[1:]
    lefs, max_slvt, planned = [], None, None
    while "--lef" in args:
        at = args.index("--lef")
        lefs.append(args[at + 1])
        del args[at:at + 2]
    if "--max-slvt" in args:
        at = args.index("--max-slvt")
        max_slvt = float(args[at + 1])
        del args[at:at + 2]
    if "--planned" in args:
        at = args.index("--planned")
        planned = int(args[at + 1])
        del args[at:at + 2]
    if len(args) != 2:
        sys.exit(__doc__)
    netlist, top = args
    cells = instances(netlist, top)
    sizes = lef_sizes(lefs)

    kinds, vts = Counter(), Counter()
    area = Counter()
    for cell, count in cells.items():
        cell_kind = kind(cell)
        kinds[cell_kind] += count
        if cell_kind in ("macro", "physical"):
            continue
        vt = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if not vt:
            sys.exit(f"cell_mix: no threshold voltage in the name {cell}")
        vts[VT_OF[vt.group(1)]] += count
        if sizes:
            if cell not in sizes:
                sys.exit(f"cell_mix: {cell} is in no LEF given")
            area[cell_kind] += count * sizes[cell]

    standard = sum(vts.values())
    logic = standard - kinds["buffer"] - kinds["tie"]
    print(f"netlist          {netlist}")
    print(f"standard cells   {standard}")
    print(f"logic cells      {logic}   (buffers and ties aside)")
    if planned:
        print(f"against plan     {standard / planned:.2f} of {planned}")
    for cell_kind in ("flop", "clock gate", "logic", "inverter", "buffer", "tie", "macro", "physical"):
        print(f"  {cell_kind:<14} {kinds[cell_kind]}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{vt:<16} {vts[vt]:>7}  {100.0 * vts[vt] / standard:5.1f}%")
    if sizes:
        print(f"cell area um2    {sum(area.values()):.1f}")
    slvt = 100.0 * vts["SLVT"] / standard
    if max_slvt is not None and slvt > max_slvt:
        print(f"SLVT share {slvt:.1f}% is over {max_slvt}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
