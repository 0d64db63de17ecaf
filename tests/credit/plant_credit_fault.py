#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_credit_fault.py - faulty input credit counts of the scheduler
# ----------------------------------------------------------------------------
"""Usage: plant_credit_fault.py FAULT RTL_DIR OUT_DIR

Copies RTL_DIR to OUT_DIR and changes one input credit count of ed_sched,
in both eyes.

Faults:
  reload:P:S   the count of partition P, slot S is loaded with 4 in every
               cycle, so it never runs out
  bit1:P:S     bit 1 of that count is held at 1, so it never reads 0 or 1
  reload:any   as reload, with the count chosen at run time by the plusarg
               +credit_fault=N, N = 16 * P + S (none without the plusarg)
"""

import re
import shutil
import sys
from pathlib import Path

RELOAD = "if (!rst_q) begin\n          credits_q[p][s] <= CREDIT_BITS'(IN_CREDITS_PER_SLOT);"
CASE_END = "          endcase\n        end\n"

RUNTIME = """
  int fault_count = -1;
  initial void'($value$plusargs("credit_fault=%d", fault_count));
"""


def plant(text, kind, where):
    if RELOAD not in text or CASE_END not in text:
        raise SystemExit("plant_credit_fault: the credit counts of ed_sched.sv are not as expected")
    if where == "any":
        if kind != "reload":
            raise SystemExit("plant_credit_fault: 'any' is only for reload")
        select = "(16 * p + s == fault_count)"
        text = text.replace("  logic                        rst_q;\n",
                            "  logic                        rst_q;\n" + RUNTIME, 1)
    else:
        part, slot = where
        select = f"(p == {part} && s == {slot})"
    if kind == "reload":
        return text.replace(RELOAD, RELOAD.replace("if (!rst_q)", f"if (!rst_q || {select})"), 1)
    held = CASE_END + f"        if ({select}) credits_q[p][s][1] <= 1'b1;\n"
    return text.replace(CASE_END, held, 1)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    fault, source, target = sys.argv[1:]
    found = re.fullmatch(r"(reload|bit1):(?:(any)|([01]):(\d+))", fault)
    if not found or (found.group(4) and int(found.group(4)) > 15):
        raise SystemExit(f"plant_credit_fault: unknown fault {fault}")
    kind = found.group(1)
    where = "any" if found.group(2) else (int(found.group(3)), int(found.group(4)))

    sched = Path(source) / "ed_sched.sv"
    if not sched.is_file():
        raise SystemExit(f"plant_credit_fault: {sched} is missing")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    changed = plant(sched.read_text(), kind, where)
    (Path(target) / "ed_sched.sv").write_text(changed)
    print(f"plant_credit_fault: {fault} planted in {target}/ed_sched.sv")


if __name__ == "__main__":
    main()
