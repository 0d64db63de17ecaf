#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_halo_faults.py - the halo check fails on planted faults
# ----------------------------------------------------------------------------
"""Usage: check_halo_faults.py WORK_FOLDER -- CHECK_HALO_ARGUMENTS...

Runs check_halo.py on the layout given by --def, which must pass, and on
copies with one planted fault each, which must fail with the fault named.
"""

import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_halo.py")


def run(arguments):
    done = subprocess.run([sys.executable, str(CHECK), *arguments], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def replace_def(arguments, path):
    at = arguments.index("--def")
    return arguments[:at + 1] + [str(path)] + arguments[at + 2:]


def main(argv):
    if "--" not in argv or argv.index("--") != 2:
        sys.exit(__doc__)
    work = Path(argv[1])
    arguments = argv[3:]
    layout = Path(arguments[arguments.index("--def") + 1])
    work.mkdir(parents=True, exist_ok=True)
    text = layout.read_text()

    code, output = run(arguments)
    halo = re.search(r"halo (\S+) (\S+) (\S+) (\S+) um", output)
    if code != 0 or not halo:
        print(output)
        print("FAULTS FAIL: the check does not pass on the layout itself")
        return 1
    x1, y1, x2, y2 = map(float, halo.groups())
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    inner_x, inner_y = int((x1 + 2.0) * scale), int((y2 - 3.0) * scale)

    faults = {}

    # a standard cell moved into the halo
    cell = re.search(r"^(\s*- (\S+) (\w+_ASAP7_75t_\w+) \+ PLACED \( )(-?\d+) (-?\d+)( \) \w+)", text, re.M)
    faults["cell"] = (text[:cell.start()] + f"{cell.group(1)}{inner_x} {inner_y}{cell.group(6)}" + text[cell.end():],
                      f"cell {cell.group(2).replace(chr(92), '')} ({cell.group(3)})")

    # a foreign signal wire across the halo
    nets = text.index("\nNETS ")
    net = re.compile(r"^\s*- (\S+) \( (?!u_pll )\S+ \S+ \)[^;]*?;", re.M | re.S).search(text, nets)
    route = f" + ROUTED M4 0 ( {int((x1 - 5) * scale)} {inner_y} ) ( {int((x2 + 5) * scale)} * )"
    faults["wire"] = (text[:net.end() - 1] + route + text[net.end() - 1:],
                      f"net {net.group(1).replace(chr(92), '')}: M4 wire")

    # a core supply strap over the halo
    special = re.search(r"^\s*- VDD\b[^;]*?\+ ROUTED", text, re.M | re.S)
    strap = f" M8 1600 + SHAPE STRIPE ( {int((x1 - 5) * scale)} {inner_y} ) ( {int((x2 + 5) * scale)} {inner_y} )\n      NEW"
    faults["supply"] = (text[:special.end()] + strap + text[special.end():], "VDD: M8 supply wire")

    # a layout cut short
    faults["truncated"] = (text[:text.index("END COMPONENTS")], "HALO FAIL: ")

    failed = 0
    for name, (content, expected) in faults.items():
        path = work / f"halo_fault_{name}.def"
        path.write_text(content)
        code, output = run(replace_def(arguments, path))
        caught = code != 0 and expected in output
        failed += not caught
        print(f"{name:<10} {'caught' if caught else 'MISSED'}: {expected}")
        if not caught:
            print(output)
    print(f"FAULTS {'PASS' if not failed else 'FAIL'}: {len(faults) - failed} of {len(faults)} caught")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
