#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_pin_order.py - DEF pins put in a given order
# ----------------------------------------------------------------------------
"""Usage: def_pin_order.py IN.def ORDER.txt OUT.def

Writes IN.def with the statements of its PINS section in the order of the
terminal names in ORDER.txt, one a line. Every pin of the DEF must be named
there exactly once, and every name must be a pin of the DEF.
"""

import re
import sys


def fail(message):
    sys.exit(f"def_pin_order: {message}")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    in_path, order_path, out_path = sys.argv[1:]
    text = open(in_path).read()
    start = re.search(r"^PINS (\d+) ;\n", text, re.M)
    end = text.find("\nEND PINS", start.end() if start else 0)
    if not start or end < 0:
        fail(f"{in_path} has no PINS section")

    # one statement a pin, a pin's name taken from its first line
    body = text[start.end():end + 1]
    statements = re.findall(r"^    - .*?;\n(?=    - |\Z)", body, re.M | re.S)
    if "".join(statements) != body or len(statements) != int(start.group(1)):
        fail(f"{in_path}: {len(statements)} pin statements read of {start.group(1)}")
    by_name = {}
    for statement in statements:
        name = statement.split()[1]
        by_name.setdefault(name, []).append(statement)

    order = [line.strip() for line in open(order_path) if line.strip()]
    if len(set(order)) != len(order):
        fail(f"{order_path} names a terminal twice")
    if set(order) != set(by_name):
        missing = sorted(set(by_name) - set(order))[:5]
        extra = sorted(set(order) - set(by_name))[:5]
        fail(f"pins not in the order: {missing}, names that are no pin: {extra}")

    ordered = "".join("".join(by_name[name]) for name in order)
    with open(out_path, "w") as out:
        out.write(text[:start.end()] + ordered + text[end + 1:])
    print(f"{len(statements)} pins of {len(order)} terminals put in order: {out_path}")


if __name__ == "__main__":
    main()
