#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pair_init.py - one power-up state for both copies of a miter
# ----------------------------------------------------------------------------
"""Give both copies of a miter one power-up state and write binary AIGER.

Yosys's write_aiger -zinit gives every register without an initial value an
input of its own for its value in the first frame. Without pairing, the two
copies would start from unrelated states, and registers that no reset
clears, SRAM arrays among them, would differ at once.
"""

import argparse
import sys


def read_map(path, original, mutant):
    """Init inputs of each copy, keyed by register name and bit."""
    inits = {original: {}, mutant: {}}
    names = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0] != "init":
            continue
        index, bit, name = int(fields[1]), int(fields[2]), fields[3]
        names.setdefault(index, []).append(name)
        for prefix in inits:
            if name.startswith(prefix + "."):
                key = (name[len(prefix) + 1:], bit)
                inits[prefix].setdefault(index, set()).add(key)
    outside = set(names) - set(inits[original]) - set(inits[mutant])
    if outside:
        sys.exit(f"pair_init: {len(outside)} uninitialised registers belong to neither copy, "
                 f"for example {names[min(outside)][0]}")
    return inits


def pair(inits, original, mutant):
    by_key = {}
    for index, keys in inits[original].items():
        for key in keys:
            by_key[key] = index
    pairs = {}
    for index, keys in inits[mutant].items():
        partners = {by_key[key] for key in keys if key in by_key}
        if len(partners) != 1:
            names = ", ".join(f"{name}[{bit}]" for name, bit in sorted(keys))
            sys.exit(f"pair_init: register {names} of the {mutant} copy has "
                     f"{len(partners)} partners in the {original} copy")
        pairs[index] = partners.pop()
    unpaired = set(inits[original]) - set(pairs.values())
    if unpaired:
        sys.exit(f"pair_init: {len(unpaired)} registers of the {original} copy have no partner")
    return pairs


def encode(number):
    out = bytearray()
    while number >= 0x80:
        out.append((number & 0x7F) | 0x80)
        number >>= 7
    out.append(number)
    return bytes(out)


def convert(aag, pairs, path):
    lines = open(aag).read().split("\n")
    header = lines[0].split()
    if header[0] != "aag" or len(header) != 6:
        sys.exit(f"pair_init: {aag}: unexpected header '{lines[0]}'")
    maxvar, inputs, latches, outputs, ands = map(int, header[1:])

    row = 1
    input_lits = [int(lines[row + i]) for i in range(inputs)]
    if input_lits != [2 * (i + 1) for i in range(inputs)]:
        sys.exit(f"pair_init: {aag}: inputs are not numbered in order")
    row += inputs

    # Literal of each replaced input -> literal of its partner
    swap = {2 * (index + 1): 2 * (partner + 1) for index, partner in pairs.items()}

    def lit(value):
        value = int(value)
        return swap.get(value & ~1, value & ~1) | (value & 1)

    latch_rows = []
    for i in range(latches):
        fields = lines[row + i].split()
        if int(fields[0]) != 2 * (inputs + i + 1) or (len(fields) > 2 and fields[2] != "0"):
            sys.exit(f"pair_init: {aag}: latch {i} is not numbered in order or not zero-initialised")
        latch_rows.append(lit(fields[1]))
    row += latches

    output_rows = [lit(lines[row + i]) for i in range(outputs)]
    row += outputs

    body = bytearray()
    for i in range(ands):
        lhs, rhs0, rhs1 = lines[row + i].split()
        lhs = int(lhs)
        if lhs != 2 * (inputs + latches + i + 1):
            sys.exit(f"pair_init: {aag}: and gate {i} is not numbered in order")
        rhs0, rhs1 = sorted((lit(rhs0), lit(rhs1)), reverse=True)
        body += encode(lhs - rhs0) + encode(rhs0 - rhs1)

    with open(path, "wb") as out:
        out.write(f"aig {maxvar} {inputs} {latches} {outputs} {ands}\n".encode())
        for value in latch_rows + output_rows:
            out.write(f"{value}\n".encode())
        out.write(bytes(body))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("aag")
    parser.add_argument("map")
    parser.add_argument("output")
    parser.add_argument("--original", default="original")
    parser.add_argument("--mutant", default="mutant")
    args = parser.parse_args()

    inits = read_map(args.map, args.original, args.mutant)
    pairs = pair(inits, args.original, args.mutant)
    if not pairs:
        sys.exit("pair_init: no uninitialised registers found")
    convert(args.aag, pairs, args.output)
    print(f"pair_init: {len(pairs)} power-up values of the {args.mutant} copy "
          f"taken from the {args.original} copy")


if __name__ == "__main__":
    main()
