#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# induct_constraints.py - power-up pairing and SRAM invariants for induction
# ----------------------------------------------------------------------------
"""Write the constraint file of the error-row induction for yosys-smtbmc.

Every register and SRAM of the mutated copy starts equal to its partner in
the original, as pair_init.py arranges for the AIG flow. The SRAM invariants
compare the two copies' arrays, which the Verilog of err_row_induct.sv
cannot reach.
"""

import argparse
import re
import sys

ORIGINAL = "miter.original."
MUTANT = "miter.mutant."
CHANGES = ("any_cycle", "third_pixel", "every_word", "every_pixel")


def read_state(path):
    """Registers and memories of the model, by name."""
    registers, memories = set(), set()
    with open(path) as model:
        for line in model:
            match = re.match(r"; yosys-smt2-(register|memory) (\S+) ", line)
            if match:
                (registers if match[1] == "register" else memories).add(match[2])
    if not memories:
        sys.exit(f"induct_constraints: {path}: no SRAM arrays found, were the memories mapped?")
    return registers, memories


def pairs(names, kind):
    """Names of the original copy with their partner in the mutated copy."""
    result = []
    for name in sorted(names):
        if name.startswith(MUTANT):
            if ORIGINAL + name[len(MUTANT):] not in names:
                sys.exit(f"induct_constraints: {kind} {name} has no partner in the original")
        elif name.startswith(ORIGINAL):
            partner = MUTANT + name[len(ORIGINAL):]
            if partner not in names:
                sys.exit(f"induct_constraints: {kind} {name} has no partner in the mutated copy")
            result.append((name, partner))
        elif not name.startswith("miter."):
            sys.exit(f"induct_constraints: {kind} {name} belongs to neither copy nor the schedule")
    return result


def sram(copy, index):
    return f"[{copy}g_sram[{index}].u_sram.u_macro.mem]"


def word_may_differ(index):
    """Words of one SRAM equal in both copies, or ones that may differ."""
    pixel = f"(concat a #b{index:02b}11)"
    return (f"(forall ((a (_ BitVec 8))) (or"
            f" (= (select {sram(ORIGINAL, index)} a) (select {sram(MUTANT, index)} a))"
            f" [stale_all]"
            f" (and [stale_row] (bvuge {pixel} [miter.tail]))"
            f" (bvugt {pixel} [miter.width_m1])"
            f" (and (= ((_ extract {index} {index}) [progress]) #b1) (= a [progress_addr]))))")


def held_word(copy, label):
    """Word at a live SRAM output equals the SRAM word it was read from."""
    chosen = sram(copy, 3)
    for index in (2, 1, 0):
        chosen = f"(ite (= [{copy}req_sram] #b{index:02b}) {sram(copy, index)} {chosen})"
    return f"(=> [held_{label}_live] (= [held_{label}] (select {chosen} [{copy}req_addr])))"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model")
    parser.add_argument("change", choices=CHANGES)
    parser.add_argument("output")
    args = parser.parse_args()

    registers, memories = read_state(args.model)
    register_pairs = pairs(registers, "register")
    memory_pairs = pairs(memories, "SRAM")
    if len(memory_pairs) != 4:
        sys.exit(f"induct_constraints: {len(memory_pairs)} SRAM pairs found, not 4")

    # The word invariants quantify over the SRAM address, which the
    # default quantifier-free logic of yosys-smtbmc rejects.
    lines = [] if args.change == "every_pixel" else ["logic AUFBV"]
    lines.append("initial")
    for name, partner in register_pairs + memory_pairs:
        lines.append(f"assume (= [{name}] [{partner}])")

    lines.append("always")
    if args.change == "every_pixel":
        for index in range(4):
            lines.append(f"assert (= {sram(ORIGINAL, index)} {sram(MUTANT, index)})")
        lines.append("assert " + held_word(ORIGINAL, "original"))
        lines.append("assert " + held_word(MUTANT, "mutant"))
    else:
        for index in range(4):
            lines.append("assert " + word_may_differ(index))

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"induct_constraints: {len(register_pairs)} registers and {len(memory_pairs)} SRAMs "
          f"paired, invariants of '{args.change}' written to {args.output}")


if __name__ == "__main__":
    main()
