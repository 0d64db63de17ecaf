#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_top_floorplan_faults.py - the top's floorplan check fails on planted faults
# ----------------------------------------------------------------------------
"""Usage: check_top_floorplan_faults.py WORK_FOLDER PLACED_DEF -- CHECK_COMMAND...

Runs the check command on the placed DEF, which it is given in DEF and which
must pass, then on copies with one planted fault each, which must fail with
the line expected. A copy whose fault is caught is removed.
"""

import os
import re
import subprocess
import sys
from pathlib import Path


def run(command, layout, settings=None):
    env = dict(os.environ, DEF=str(layout))
    if settings:
        env["TOP_SETTINGS_FILES"] = f"{env.get('TOP_SETTINGS_FILES', 'flow/top/settings.tcl')} {settings}"
    done = subprocess.run(command, env=env, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def replace_once(text, pattern, make, start=0):
    found = re.compile(pattern, re.M).search(text, start)
    if not found:
        raise SystemExit(f"FAULTS FAIL: nothing matches {pattern} in the layout")
    return text[:found.start()] + make(found) + text[found.end():], found


def main(argv):
    if len(argv) < 5 or argv[3] != "--":
        sys.exit(__doc__)
    work = Path(argv[1])
    layout = Path(argv[2])
    command = argv[4:]
    work.mkdir(parents=True, exist_ok=True)
    text = layout.read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die_height = int(re.search(r"^DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text, re.M).group(1))
    nets = text.index("\nNETS ")

    code, output = run(command, layout)
    if code != 0 or "TOP FLOORPLAN PASS" not in output:
        print(output)
        print("FAULTS FAIL: the check does not pass on the layout itself")
        return 1

    faults = {}

    # a scan flop taken off its chain
    planted, _ = replace_once(text, r"\( \S+ SI \) ", lambda found: "", nets)
    faults["chain_link"] = (planted, None, r"^FAIL chain \d+ breaks after \d+ flops")

    # the scan outputs of two partitions swapped
    first = r"( u_part_nw scan_out[0] )"
    second = r"( u_part_sw scan_out[0] )"
    planted = text.replace(first, "\0").replace(second, first).replace("\0", second)
    faults["part_scan_out"] = (planted, None, r"^FAIL u_part_sw/scan_out\[0\] reaches scan_out\[0\], not scan_out\[4\]")

    # scan_en moved from the south edge to the north edge
    pins = text.index("\nPINS ")
    planted, _ = replace_once(
        text, r"^(\s*- scan_en \+ NET scan_en [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )N( ;)",
        lambda found: f"{found.group(1)}{found.group(2)} {die_height - int(found.group(3))}{found.group(4)}S{found.group(5)}",
        pins)
    faults["pin_side"] = (planted, None, r"^FAIL port scan_en is on the north edge, the settings put it on the south edge")

    # u_part_ne turned R180 in place of MY
    planted, _ = replace_once(text, r"^(\s*- u_part_ne ed_part \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FN( ;)",
                                  lambda found: f"{found.group(1)}S{found.group(2)}")
    faults["part_rotated"] = (planted, None, r"^FAIL u_part_ne is placed R180, the settings give MY")

    # the PLL moved 5 um east
    planted, found = replace_once(text, r"^(\s*- u_pll ed_pll \+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \w+ ;)",
                                  lambda found: f"{found.group(1)}{int(found.group(2)) + 5 * units}{found.group(3)}")
    moved = (int(found.group(2)) + 5 * units) / units
    faults["pll_moved"] = (planted, None, rf"^FAIL u_pll at \({moved:.3f}, 0.000\), the floorplan gives")

    # signals allowed onto M8, which carries power only
    settings = work / "top_floorplan_fault_layers.tcl"
    settings.write_text("set signal_layers M2-M8\n")
    faults["signal_layers"] = (None, settings, r"^FAIL signal layers M2-M8 reach past the halo's blocked layers")

    # a layout cut short
    faults["truncated"] = (text[:text.index("END COMPONENTS")], None, r"^FAIL ")

    missed = 0
    for name, (content, extra, expected) in faults.items():
        path = layout
        if content is not None:
            path = work / f"top_floorplan_fault_{name}.def"
            path.write_text(content)
        code, output = run(command, path, extra)
        line = re.search(expected + ".*", output, re.M)
        caught = code != 0 and line is not None and "TOP FLOORPLAN PASS" not in output
        print(f"{name:<14} {'caught' if caught else 'MISSED'}: {line.group(0) if line else expected}")
        if caught:
            if path != layout:
                path.unlink()
        else:
            missed += 1
            print(output[-3000:])
    settings.unlink()
    print(f"FAULTS {'PASS' if not missed else 'FAIL'}: {len(faults) - missed} of {len(faults)} caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
