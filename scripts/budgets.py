#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# budgets.py - partition budgets beside their sign-off figures
# ----------------------------------------------------------------------------
"""Usage: budgets.py --part-signoff DIR --top-signoff DIR --checks DIR --part-lef LEF
                  --clock-check TCL --out RST [--run NAME]

Reads the partition's sign-off report and timing tables, the top's timing
tables at the partition pins, the project checks' clock tree and IR sum
outputs and the partition's abstract, and writes a reST table of each
budget with the figure measured against it. Fails when a file, a figure or
a port group is missing.
"""

import argparse
import json
import re
import sys
import textwrap
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_read import Unreadable, read_lef  # noqa: E402

GENERATOR = "scripts/budgets.py"

# port groups of the partition, by name and direction
GROUPS = [
    ("``in_*``", r"in_(valid|data|row|col)\b", "INPUT"),
    ("``in_credit*``", r"in_credit", "OUTPUT"),
    ("``out_*``", r"out_(valid|data|row|col|last)\b", "OUTPUT"),
    ("``out_credit``", r"out_credit\b", "INPUT"),
    ("``cfg_*``", r"cfg_", "INPUT"),
    ("``rst_n``", r"rst_n\b", "INPUT"),
    ("``scan_in``", r"scan_in\b", "INPUT"),
    ("``scan_out``", r"scan_out\b", "OUTPUT"),
    ("``scan_en``", r"scan_en\b", "INPUT"),
    ("``test_mode``", r"test_mode\b", "INPUT"),
    ("``clk``", r"clk\b", "INPUT"),
]
RUNS = [("func", "SS", "max"), ("func", "FF", "min"), ("shift", "SS", "max"), ("shift", "FF", "min")]


class Missing(Exception):
    pass


def load_json(path):
    try:
        return json.load(open(path))
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")


def lines_of(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        raise Missing(str(error))


def group_of(port):
    for label, pattern, _ in GROUPS:
        if re.match(pattern, port):
            return label
    raise Missing(f"port {port} is in no group")


def timing_table(path):
    """Input and output delays by port and worst slacks of paths that start
    or end at a port, from one of sign-off's timing tables."""
    delays = defaultdict(dict)
    slacks = {"max": {}, "min": {}}
    for line in lines_of(path):
        fields = line.split("\t")
        if fields[:2] in (["sdc", "set_input_delay"], ["sdc", "set_output_delay"]):
            port = fields[-1].split(":", 1)[-1]
            side = "max" if "-max" in fields else "min"
            delays[port][side] = float(fields[2]) * 1000
        elif fields[0] == "slack" and len(fields) >= 7 and fields[1] in slacks:
            value = float(fields[4]) * 1000
            for end in (fields[5], fields[6]):
                if "/" not in end:
                    slacks[fields[1]][end] = min(slacks[fields[1]].get(end, value), value)
    if not delays:
        raise Missing(f"{path} holds no port delay")
    return delays, slacks


def pin_slacks(path, instances, side):
    """Worst slack at each partition pin, by pin name, from the top's table."""
    found = {}
    for line in lines_of(path):
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7 or fields[1] != side:
            continue
        value = float(fields[4]) * 1000
        for end in (fields[5], fields[6]):
            instance, _, pin = end.partition("/")
            if instance in instances and pin:
                found[pin] = min(found.get(pin, value), value)
    if not found:
        raise Missing(f"{path} times no partition pin")
    return found


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry
    raise Missing(f"sign-off report has no {check} item {name}")


def at_most(text):
    found = re.search(r"\(at most ([\d.]+)\)", text)
    if not found:
        raise Missing(f"no limit in '{text}'")
    return float(found.group(1))


def figure(report, name):
    if name not in report["figures"]:
        raise Missing(f"sign-off report has no figure {name}")
    return report["figures"][name]


def table(header, rows, align):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) if side == "l" else str(value).rjust(width)
                         for value, width, side in zip(row, widths, align)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def paragraph(text):
    return textwrap.fill(text, 78) + "\n\n"


def ps(value):
    return f"{value:+.1f}" if value is not None else "no path"


def span(values):
    values = sorted(set(round(value, 1) for value in values))
    return " to ".join(f"{value:g}" for value in (values[0], values[-1])) if len(values) > 1 else f"{values[0]:g}"


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--part-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--checks", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--clock-check", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="")
    args = parser.parse_args(argv[1:])

    try:
        report = load_json(f"{args.part_signoff}/report.json")
        part = report["top"]
        tables = {(mode, corner): timing_table(f"{args.part_signoff}/timing/{mode}/{corner}/sta.tsv")
                  for mode, corner, _ in RUNS}
        instances = set()
        for line in lines_of(f"{args.checks}/clock_tree.log"):
            words = line.split()
            if len(words) >= 6 and words[0] not in ("level", "top") and re.match(r"\d+$", words[1]):
                instances.add(words[0])
        if not instances:
            raise Missing(f"{args.checks}/clock_tree.log lists no partition")
        top_tables = {(mode, corner): pin_slacks(f"{args.top_signoff}/timing/{mode}/{corner}/sta.tsv",
                                                 instances, side)
                      for mode, corner, side in RUNS}
        macros = read_lef([args.part_lef])
        if part not in macros:
            raise Missing(f"{args.part_lef} has no macro {part}")
        pins = macros[part]["pins"]
        rows = {mode: port_rows(pins, tables, top_tables, mode) for mode in ("func", "shift")}
        layers = sorted({shape[0] for data in pins.values() if data["use"] in ("SIGNAL", "CLOCK")
                         for shape in data["shapes"]})
        if not layers:
            raise Missing(f"{args.part_lef} has no signal pin shape")
        other = other_rows(report, args, instances, layers)
    except (Missing, Unreadable, KeyError) as error:
        print(f"BUDGETS FAIL: {error}")
        return 1

    header = ["Ports", "Dir", "Bits", "Delay, max / min", "Setup inside", "Hold inside", "Setup at top",
              "Hold at top"]
    port_tables = {mode: table(header, rows[mode], "llrrrrrr") for mode in rows}
    budget_table = table(["Budget", "Limit", "Measured"], other, "lll")

    run = f" (run {args.run})" if args.run else ""
    with open(args.out, "w") as out:
        name = args.out.rsplit("/", 1)[-1]
        rule = "-" * 76
        out.write(f".. {rule}\n.. {name} - partition budgets and figures, generated by {GENERATOR}\n.. {rule}\n\n")
        out.write(paragraph(
            f"The delays that sign-off applied at each port group of {part}{run} are given below in ps, "
            "the largest and smallest of the group (max / min), beside the worst slack of the paths "
            "that start or end at the group's ports. The inside columns come from the partition's own "
            "sign-off, setup at the slow corner and hold at the fast one. The top columns are the worst "
            "slack at the same pins of all four partitions, from the top's sign-off. No path means "
            "that sign-off timed none, as for a port held by case analysis. The functional mode is "
            "given first."))
        out.write(port_tables["func"] + "\n\n")
        out.write(paragraph("The same figures in the shift mode are given below."))
        out.write(port_tables["shift"] + "\n\n")
        out.write(paragraph(f"The other budgets of {part}{run} and the figures measured against them "
                            "are given below."))
        out.write(budget_table + "\n")
    print(port_tables["func"])
    print()
    print(port_tables["shift"])
    print()
    print(budget_table)
    print(f"BUDGETS PASS: {args.out}")
    return 0


def port_rows(pins, tables, top_tables, mode):
    members = defaultdict(list)
    for pin, data in pins.items():
        if data["use"] in ("SIGNAL", "CLOCK"):
            members[group_of(pin)].append(pin)
    rows = []
    for label, _, direction in GROUPS:
        ports = members.get(label)
        if not ports:
            raise Missing(f"the abstract has no port of group {label}")
        directions = {pins[port]["direction"] for port in ports}
        if directions != {direction}:
            raise Missing(f"group {label} has directions {sorted(directions)}")
        row = [label, "in" if direction == "INPUT" else "out", len(ports)]
        delays = tables[mode, "SS"][0]
        applied = [delays[port] for port in ports if port in delays]
        if label == "``clk``":
            rows.append(row + ["clock", "", "", "", ""])
            continue
        if len(applied) != len(ports):
            raise Missing(f"{len(ports) - len(applied)} ports of {label} have no delay in mode {mode}")
        row.append(f"{span(value['max'] for value in applied)} / {span(value['min'] for value in applied)}")
        for (table_mode, corner), side in (((mode, "SS"), "max"), ((mode, "FF"), "min")):
            slacks = tables[table_mode, corner][1][side]
            found = [slacks[port] for port in ports if port in slacks]
            row.append(ps(min(found)) if found else ps(None))
        for corner in ("SS", "FF"):
            found = [value for pin, value in top_tables[mode, corner].items() if pin in ports]
            row.append(ps(min(found)) if found else ps(None))
        rows.append(row)
    return rows


def other_rows(report, args, instances, pin_layers):
    rows = []

    # clock latency
    budget = None
    for line in lines_of(args.clock_check):
        found = re.match(r"\s*set\s+budget_part\s+([\d.]+)", line)
        if found:
            budget = float(found.group(1))
    if budget is None:
        raise Missing(f"{args.clock_check} sets no budget_part")
    inside = {}
    for line in lines_of(f"{args.checks}/clock_tree.log"):
        words = line.split()
        if words and words[0] in instances and len(words) >= 6:
            inside[words[0]] = float(words[5])
    if set(inside) != instances:
        raise Missing("the clock tree check gives no inside latency for " + ", ".join(sorted(instances - set(inside))))
    worst = max(inside, key=inside.get)
    latency = figure(report, "clock_latency_ns") * 1000
    rows.append(["clock pin to flops, slow, derated", f"{budget:g} ps",
                 f"{latency:.1f} ps mean alone; {inside[worst]:.1f} ps flat ({worst})"])

    skew = item(report, "clocks", "port_skew/func/SS/clk_core")["text"]
    rows.append(["port registers from the mean arrival", f"{at_most(skew) * 1000:.1f} ps",
                 f"{figure(report, 'port_skew_ns') * 1000:.1f} ps"])

    # IR drop of each rail
    sums = {}
    for line in lines_of(f"{args.checks}/ir_sum.txt"):
        words = line.split()
        if len(words) >= 4 and re.match(r"[\d.]+$", words[1]):
            sums[words[0]] = float(words[1])
    for net in ("VDD", "VSS"):
        text = item(report, "ir", f"drop/{net}")["text"]
        drop = float(text.split()[0])
        if net not in sums:
            raise Missing(f"{args.checks}/ir_sum.txt has no {net}")
        rows.append([f"static IR drop, {net}", f"{at_most(text):g}%", f"{drop:.2f}% ({text.split(',')[1].split(' at ')[0].strip()})"])

    # layers
    limit = item(report, "routing", "top_layer")["text"]
    used = [layer for layer in (f"M{n}" for n in range(1, 10)) if figure(report, f"wire_length_{layer}_um") > 0]
    top = re.search(r"above (\S+)", limit)
    if not used or not top:
        raise Missing(f"no wire, or no top layer in '{limit}'")
    rows.append(["signal routing layers", f"M1 to {top.group(1)}",
                 f"wires on {used[0]} to {used[-1]}, pins on {', '.join(pin_layers)}, {limit.split(',')[0]}"])
    supply = item(report, "routing", "top_supply_layer")["text"]
    note = next((text for text in report["checks"]["ir"]["notes"] if "pin shapes" in text), None)
    if note is None:
        raise Missing("the IR check names no supply pin shapes")
    shapes = re.findall(r"(\w+) over its (\d+) pin shapes on (\w+)", note)
    if not shapes:
        raise Missing(f"unparsed IR note: {note}")
    highest = re.search(r"above (\S+)", supply)
    if not highest:
        raise Missing(f"no top supply layer in '{supply}'")
    rows.append(["supply pins", f"{highest.group(1)} at most",
                 ", ".join(f"{net} {count} on {layer}" for net, count, layer in shapes)])
    return rows


if __name__ == "__main__":
    sys.exit(main(sys.argv))
