#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_checker_fault.py - RTL faults for the partition checkers
# ----------------------------------------------------------------------------
"""Usage: plant_checker_fault.py FAULT RTL_DIR
       plant_checker_fault.py --list

Changes a copy of rtl/ in place so that exactly one of the checkers of
tb/ed_part_checkers.sv is violated. Every replaced text must occur exactly
once in its file. --list prints each fault with the checker it must fire.
"""

import pathlib
import sys

# fault: (checker, file, [(old, new), ...])
FAULTS = {
    # word 0 of a segment is counted twice, so the next capture meets word 2
    "late_word": ("spacing_kept", "ed_in_buf.sv", [
        ("      end else if (start) begin\n        busy <= 1'b1;\n        word <= 2'd1;",
         "      end else if (start) begin\n        busy <= 1'b1;\n        word <= 2'd0;"),
    ]),
    # the write engine stays busy for one cycle after word 3
    "long_busy": ("write_start_idle", "ed_in_buf.sv", [
        ("busy <= word != 2'd3;", "busy <= word != 2'd0;"),
    ]),
    # a drained position is never cleared
    "never_drained": ("segment_not_lost", "ed_in_buf.sv", [
        ("present <= (present | filled) & ~drained;", "present <= present | filled;"),
    ]),
    # a lane may read a position before its segment has been written
    "ready_always": ("read_after_write", "ed_in_buf.sv", [
        ("    assign next_ready[k] = !next_valid[k]\n"
         "                         || present[(4*k + next_slot[k]) % ROWS][next_pos[k]]\n"
         "                         || filled[(4*k + next_slot[k]) % ROWS][next_pos[k]];\n",
         "    assign next_ready[k] = 1'b1;\n"),
    ]),
    # slot 15 is never granted its credit
    "no_grant_15": ("credit_not_lost", "ed_in_buf.sv", [
        ("for (int s = ROWS - 1; s >= 0; s--) begin\n      if (owed[s])",
         "for (int s = ROWS - 2; s >= 0; s--) begin\n      if (owed[s])"),
    ]),
    # every SRAM is read in each advancing cycle of phase 0, when the
    # writes happen
    "read_in_phase0": ("one_access", "ed_err_row.sv", [
        ("assign read_here  = read_word && req_sram == 2'(s);",
         "assign read_here  = advance && phase == 2'd0;"),
    ]),
    # lanes 2 and 3 start beside lanes 0 and 1, so their segments end in
    # the same cycles
    "lanes_paired": ("one_finish", "ed_part.sv", [
        ("start_due[k] <= 32'(count_next) == 36 * k + 9 * 32'(phase_next);",
         "start_due[k] <= 32'(count_next) == 36 * (k % 2) + 9 * 32'(phase_next);"),
    ]),
    # the advance enable no longer waits for room in the queue
    "always_room": ("queue_kept", "ed_code_asm.sv", [
        ("assign room = count_next < 2'd2;", "assign room = 1'b1;"),
    ]),
    # a pop does not take a credit
    "free_pop": ("credit_kept", "ed_code_asm.sv", [
        ("credits   <= credits - 3'(pop) + 3'(out_credit);",
         "credits   <= credits + 3'(out_credit);"),
    ]),
}


def plant(fault, rtl_dir):
    checker, name, edits = FAULTS[fault]
    path = pathlib.Path(rtl_dir) / name
    text = path.read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"plant_checker_fault: {fault}: {count} matches in {path} for {old.splitlines()[0]!r}")
        text = text.replace(old, new)
    path.write_text(text)


def main(argv):
    if len(argv) == 2 and argv[1] == "--list":
        for fault, (checker, _, _) in FAULTS.items():
            print(fault, checker)
        return
    if len(argv) != 3 or argv[1] not in FAULTS:
        sys.exit(__doc__)
    plant(argv[1], argv[2])


if __name__ == "__main__":
    main(sys.argv)
