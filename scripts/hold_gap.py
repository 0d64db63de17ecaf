#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_gap.py - hold repair's estimate against flat extracted timing
# ----------------------------------------------------------------------------
"""Usage: hold_gap.py --hold DIR --signoff DIR --top-netlist FILE [--margin PS]

Reads the endpoint tables that scripts/hold_gap.tcl wrote into DIR
(estimate_<level>_<mode>.tsv and flat_<top>_<mode>_<corner>.tsv) and
sign-off's endpoint slacks (<level>/timing/<mode>/<corner>/sta.tsv under the
sign-off folder). Prints the worst hold slack of each source, and for the
partition's and the top's own endpoints the gap, estimate minus flat, over
the endpoints whose estimate lies within 15 ps of the repair margin and over
the 20 endpoints that are worst in flat timing. A missing or unreadable
table fails the run.
"""

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_classes import read_netlist  # noqa: E402

FAIL = "HOLD GAP FAIL"
PARTITIONS = ("u_part_nw", "u_part_sw", "u_part_ne", "u_part_se")
MODES = ("func", "shift")
CORNERS = ("FF", "TT")
TOPS = ("allium_ed", "allium_ed_mirror")
WINDOW = 15.0
WORST = 20


def fail(message):
    print(f"{FAIL}: {message}")
    sys.exit(1)


# ============================================================================
# Tables
# ============================================================================
def read_table(path, corner):
    """Endpoint: (slack in ps, cell, startpoint) of one corner."""
    if not os.path.isfile(path):
        fail(f"no table {path}")
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields, not 6")
            if fields[0] != corner:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path} line {number}: slack {fields[4]} is not a number")
            slacks[fields[1]] = (slack, fields[2], fields[5])
    if not slacks:
        fail(f"{path}: no endpoint at {corner}")
    return slacks


def read_signoff(path):
    if not os.path.isfile(path):
        fail(f"no sign-off table {path}")
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "min"]:
                continue
            if len(fields) < 7:
                fail(f"{path} line {number}: a slack row of {len(fields)} fields")
            try:
                slacks[fields[5]] = float(fields[4]) * 1e3
            except ValueError:
                fail(f"{path} line {number}: slack {fields[4]} is not a number")
    if not slacks:
        fail(f"{path}: no hold slack")
    return slacks


# ============================================================================
# Endpoint kinds
# ============================================================================
def link_pins(path):
    """Scan inputs driven by the scan link delay buffers of the top."""
    _, instances = read_netlist(path)
    link_nets = {pins.get("Y") for name, (cell, pins) in instances.items() if name.startswith("scan_link_")}
    found = set()
    for name, (cell, pins) in instances.items():
        if name.startswith("scan_link_"):
            continue
        if pins.get("SI") in link_nets:
            found.add(f"{name}/SI")
    return found


def kind(endpoint, cell, links):
    pin = endpoint.rsplit("/", 1)[-1]
    if endpoint in links:
        return "scan link"
    if cell.startswith("fake"):
        return "SRAM"
    if cell in ("ed_part", "partition_pin"):
        return "partition input"
    if cell == "port":
        return "port"
    if cell == "ed_pll":
        return "PLL"
    if pin == "SI":
        return "scan input"
    if pin == "D":
        return "data input"
    if pin == "SE":
        return "scan enable"
    if cell.startswith("ICG"):
        return "clock gate enable"
    return "other"


# ============================================================================
# Gaps
# ============================================================================
def percentile(values, share):
    ordered = sorted(values)
    index = max(0, min(len(ordered) - 1, int(round(share * len(ordered) + 0.5)) - 1))
    return ordered[index]


def gaps(estimate, flat, signoff, margin, links):
    """Rows of gap statistics for the endpoints that both sources time."""
    common = [name for name in estimate if name in flat]
    if not common:
        fail("no endpoint in common between the estimate and flat timing")
    near = [estimate[name][0] - flat[name][0] for name in common
            if abs(estimate[name][0] - margin) <= WINDOW]
    level = [estimate[name][0] - signoff[name] for name in estimate
             if name in signoff and abs(estimate[name][0] - margin) <= WINDOW]
    worst = sorted(common, key=lambda name: flat[name][0])[:WORST]
    worst_gap = max(worst, key=lambda name: estimate[name][0] - flat[name][0])
    counts = {}
    for name in worst:
        label = kind(name, flat[name][1] if flat[name][1] != "port" else estimate[name][1], links)
        counts[label] = counts.get(label, 0) + 1
    return {
        "common": len(common),
        "near": len(near),
        "max": max(near) if near else float("nan"),
        "p99": percentile(near, 0.99) if near else float("nan"),
        "median": statistics.median(near) if near else float("nan"),
        "signoff_max": max(level) if level else float("nan"),
        "worst20": estimate[worst_gap][0] - flat[worst_gap][0],
        "worst20_end": worst_gap,
        "worst20_kinds": ", ".join(f"{label} {count}" for label, count in sorted(counts.items())),
        "worst": [(name, estimate[name][0], flat[name][0], kind(name, estimate[name][1], links)) for name in worst[:5]],
    }


def main():
    parser = argparse.ArgumentParser(description="hold gap between repair's estimate and flat timing")
    parser.add_argument("--hold", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--margin", type=float, default=10.0)
    args = parser.parse_args()

    links = link_pins(args.top_netlist)
    if len(links) != 2:
        fail(f"{len(links)} scan link endpoints in the top, where the first chain has two")

    worst_rows, gap_rows, details = [], [], []
    margins = {}
    for mode in MODES:
        for corner in CORNERS:
            estimate = {level: read_table(os.path.join(args.hold, f"estimate_{level}_{mode}.tsv"), corner)
                        for level in ("ed_part", "allium_ed")}
            signoff = {level: read_signoff(os.path.join(args.signoff, level, "timing", mode, corner, "sta.tsv"))
                       for level in ("ed_part",) + TOPS}
            for top in TOPS:
                flat = read_table(os.path.join(args.hold, f"flat_{top}_{mode}_{corner}.tsv"), corner)
                inside, own = {}, {}
                for name, row in flat.items():
                    head, _, tail = name.partition("/")
                    if head in PARTITIONS and row[1] != "partition_pin":
                        if tail not in inside or row[0] < inside[tail][0]:
                            inside[tail] = row
                    else:
                        own[name] = row
                die = min(row[0] for name, row in flat.items() if flat[name][1] != "partition_pin")
                worst_rows.append((mode, corner, top,
                                   min(row[0] for row in estimate["ed_part"].values()),
                                   min(signoff["ed_part"].values()),
                                   min(row[0] for row in inside.values()),
                                   min(row[0] for row in estimate["allium_ed"].values()),
                                   min(signoff[top].values()),
                                   min(row[0] for row in own.values() if row[1] != "partition_pin"),
                                   min(row[0] for name, row in own.items()
                                       if row[1] == "partition_pin" and name in estimate["allium_ed"]),
                                   die))
                for level, source, target, own_signoff in (
                        ("ed_part", estimate["ed_part"], inside, signoff["ed_part"]),
                        ("allium_ed", estimate["allium_ed"], own, signoff[top])):
                    row = gaps(source, target, own_signoff, args.margin, links)
                    gap_rows.append((mode, corner, top, level, row))
                    if top == "allium_ed_mirror":
                        key = (mode, level)
                        margins[key] = max(margins.get(key, float("-inf")), row["max"], row["worst20"])
                    details.append((mode, corner, top, level, row["worst"]))

    # ========================================================================
    # Worst slack
    # ========================================================================
    print("Worst hold slack, ps. Estimate: the level's database after the last hold repair, on")
    print("global-route parasitics. Flat: both levels extracted; the partition's own endpoints")
    print("are the worst of its four copies, the top's own are its cells and ports, and its")
    print("partition inputs, those the top's view checks, are the worst leaf load inside each pin.")
    print()
    header = ("Mode", "Corner", "Flat top", "Part est", "Part s/o", "Part flat",
              "Top est", "Top s/o", "Top flat", "Pins flat", "Die flat")
    print("".join(f"{word:>10}" if index > 2 else f"{word:<18}" if index == 2 else f"{word:<7}"
                  for index, word in enumerate(header)))
    for mode, corner, top, *values in worst_rows:
        print(f"{mode:<7}{corner:<7}{top:<18}" + "".join(f"{value:>10.2f}" for value in values))

    # ========================================================================
    # Gaps
    # ========================================================================
    print()
    print(f"Gap, estimate minus flat, ps, over the endpoints whose estimate is within {WINDOW:g} ps of the")
    print(f"{args.margin:g} ps repair margin, and the largest gap among the {WORST} endpoints worst in flat timing.")
    print("S/o max is the largest gap of the same endpoints against the level's own sign-off.")
    print()
    print(f"{'Mode':<7}{'Corner':<7}{'Flat top':<18}{'Level':<11}{'Common':>8}{'Near':>7}"
          f"{'Max':>8}{'P99':>8}{'Median':>8}{'Worst20':>9}{'S/o max':>9}  Kinds of the {WORST} worst")
    for mode, corner, top, level, row in gap_rows:
        print(f"{mode:<7}{corner:<7}{top:<18}{level:<11}{row['common']:>8}{row['near']:>7}"
              f"{row['max']:>8.2f}{row['p99']:>8.2f}{row['median']:>8.2f}{row['worst20']:>9.2f}"
              f"{row['signoff_max']:>9.2f}  {row['worst20_kinds']}")

    print()
    print("Five flat-worst endpoints of each level (estimate, flat, kind):")
    for mode, corner, top, level, rows in details:
        if top != "allium_ed_mirror":
            continue
        print(f"  {mode} {corner} {level}:")
        for name, est, flat, label in rows:
            print(f"    {est:8.2f} {flat:8.2f}  {label:<16} {name}")

    # ========================================================================
    # Margin
    # ========================================================================
    print()
    print("Hold margin from the largest measured gap at FF and TT, plus 2 ps (1.1.1 top):")
    for mode in MODES:
        for level in ("ed_part", "allium_ed"):
            gap = margins[(mode, level)]
            print(f"  {mode:<6} {level:<10} largest gap {gap:6.2f} ps, margin {gap + 2:6.2f} ps")
        both = max(margins[(mode, level)] for level in ("ed_part", "allium_ed"))
        print(f"  {mode:<6} {'both':<10} largest gap {both:6.2f} ps, margin {both + 2:6.2f} ps")


if __name__ == "__main__":
    main()
