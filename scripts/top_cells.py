#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_cells.py - standard-cell count of the top against its plan
# ----------------------------------------------------------------------------
"""Usage: top_cells.py NETLIST TOP PLANNED

Counts the standard cells of the top module of a flat gate netlist, macros
and hardened blocks aside, and prints the count against the planned one.
Fails when the netlist can't be read or holds no standard cell.
"""

import re
import sys
from collections import Counter

KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "module", "supply0", "supply1"}


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    path, top, planned = argv[1], argv[2], int(argv[3])
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"top_cells: {error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    body = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"top_cells: no module {top} in {path}")

    cells = Counter()
    for statement in body.group(1).split(";"):
        words = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if words and words.group(1) not in KEYWORDS:
            cells[words.group(1)] += 1
    standard = {cell: count for cell, count in cells.items() if "_ASAP7_75t_" in cell}
    blocks = {cell: count for cell, count in cells.items() if cell not in standard}
    total = sum(standard.values())
    if not total:
        sys.exit(f"top_cells: no standard cell in {top}")
    buffers = sum(count for cell, count in standard.items() if cell.startswith(("BUF", "HB", "TIE")))
    flops = sum(count for cell, count in standard.items() if cell.startswith(("DFF", "SDF")))

    print(f"netlist          {path}")
    print(f"standard cells   {total}   ({100.0 * total / planned:.0f}% of the planned {planned})")
    print(f"logic cells      {total - buffers}   (buffers and ties aside)")
    print(f"flops            {flops}")
    print("blocks           " + ", ".join(f"{cell} x{count}" for cell, count in sorted(blocks.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
