#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ir_sum.py - static IR drop of both levels added up
# ----------------------------------------------------------------------------
"""Usage: check_ir_sum.py --part PART/report.json --top TOP/report.json [options]

Options:
  --core-nets NETS   core rails, drops of both levels added (default VDD,VSS)
  --pll-nets NETS    PLL supply, top only (default VDD_PLL,VSS_PLL)
  --core-max PCT     limit of the sum on a core rail (default 3.0)
  --pll-max PCT      limit at the PLL supply pins (default 2.0)

Reads the drop of each supply net, in percent of the supply, from the items
drop/NET of the ir check in each sign-off report. The partition's worst
drop and the top's worst drop add on a core rail, because the partition
hangs from the top's grid. Fails on a missing report, check, item or figure.
"""

import argparse
import json
import re
import sys


class Missing(Exception):
    pass


def drops(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Missing(f"{path}: no ir check (run sign-off's layout group)")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        figure = re.match(r"\s*([-+\d.eE]+)\s*%", item.get("text", ""))
        if not figure:
            raise Missing(f"{path}: {name} has no figure: {item.get('text', '')[:80]}")
        found[name[len("drop/"):]] = float(figure.group(1))
    return found


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--core-nets", default="VDD,VSS")
    parser.add_argument("--pll-nets", default="VDD_PLL,VSS_PLL")
    parser.add_argument("--core-max", type=float, default=3.0)
    parser.add_argument("--pll-max", type=float, default=2.0)
    args = parser.parse_args(argv[1:])

    faults = []
    try:
        part = drops(args.part)
        top = drops(args.top)
        rows = []
        for net in args.core_nets.split(","):
            if net not in part or net not in top:
                raise Missing(f"no drop of {net} in {'the partition' if net not in part else 'the top'}")
            rows.append((net, part[net], top[net], args.core_max))
        for net in args.pll_nets.split(","):
            if net not in top:
                raise Missing(f"no drop of {net} in the top")
            rows.append((net, 0.0, top[net], args.pll_max))
    except Missing as error:
        print(f"IR SUM FAIL: {error}")
        return 1

    print(f"{'net':<10} {'partition':>10} {'top':>8} {'sum':>8} {'limit':>8}  (% of the supply)")
    for net, part_drop, top_drop, limit in rows:
        total = part_drop + top_drop
        verdict = "ok" if total <= limit else "over"
        print(f"{net:<10} {part_drop:10.3f} {top_drop:8.3f} {total:8.3f} {limit:8.2f}  {verdict}")
        if total > limit:
            faults.append(net)
    if faults:
        print(f"IR SUM FAIL: {', '.join(faults)} over the limit")
        return 1
    print("IR SUM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
