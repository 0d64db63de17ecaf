#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_fault.py - bad inputs for the project's own checks
# ----------------------------------------------------------------------------
"""Usage: plant_fault.py FAULT INPUT OUTPUT
       plant_fault.py report NET=PCT,... OUTPUT

The second form writes a sign-off report that holds only the ir check's
drop items, in the layout of sign-off's report.json, for the IR faults.

Faults:
  no_macros     DEF without its macros (utilization far under the target)
  wide_channel  top DEF with u_part_nw moved 5 um north (channel over 12 um)
  all_slvt      DEF with every RVT cell turned SLVT
  scan_enable   netlist with the first scan flop's SE tied low
  ir_over       sign-off report whose VDD drop is raised to 2.5%
  ir_missing    sign-off report without the drop of VSS
"""

import json
import re
import sys


def no_macros(text):
    lines = [line for line in text.splitlines(keepends=True)
             if not re.match(r"\s*-\s+\S+\s+(fakeram|fakeregfile)\w*\s", line)]
    removed = len(text.splitlines()) - len(lines)
    text = "".join(lines)
    count = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    return text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) - removed} ;", 1)


def wide_channel(text):
    pattern = r"(-\s+u_part_nw\s+\S+\s+\+\s*(?:PLACED|FIXED)\s*\(\s*-?\d+\s+)(-?\d+)"
    return re.sub(pattern, lambda found: found.group(1) + str(int(found.group(2)) + 5000), text, count=1)


def all_slvt(text):
    return re.sub(r"(_ASAP7_75t_)R(\s)", r"\1SL\2", text)


def scan_enable(text):
    pattern = r"(\bSDFH\w+\s+[^;]*?\.SE\()[^)]*\)"
    return re.sub(pattern, r"\g<1>1'b0)", text, count=1, flags=re.S)


def ir_over(text):
    report = json.loads(text)
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == "drop/VDD":
            item["text"] = re.sub(r"^[-+\d.eE]+", "2.5", item["text"])
    return json.dumps(report)


def ir_missing(text):
    report = json.loads(text)
    items = report["checks"]["ir"]["items"]
    report["checks"]["ir"]["items"] = [item for item in items if item["name"] != "drop/VSS"]
    return json.dumps(report)


def report(drops):
    items = []
    for entry in drops.split(","):
        net, share = entry.split("=")
        items.append({"name": f"drop/{net}", "status": "pass", "text": f"{float(share):.5g} % (at most 5)"})
    return json.dumps({"checks": {"ir": {"status": "pass", "items": items, "figures": {}, "notes": []}}}, indent=1)


def main(argv):
    if len(argv) == 4 and argv[1] == "report":
        open(argv[3], "w").write(report(argv[2]))
        return
    faults = {f.__name__: f for f in (no_macros, wide_channel, all_slvt, scan_enable, ir_over, ir_missing)}
    if len(argv) != 4 or argv[1] not in faults:
        sys.exit(__doc__)
    text = open(argv[2]).read()
    planted = faults[argv[1]](text)
    if planted == text:
        sys.exit(f"plant_fault: {argv[1]} changed nothing in {argv[2]}")
    open(argv[3], "w").write(planted)


if __name__ == "__main__":
    main(sys.argv)
