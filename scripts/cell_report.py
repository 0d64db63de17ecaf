#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_report.py - placed cells of both levels by kind and unit
# ----------------------------------------------------------------------------
"""Usage: cell_report.py --part-def DEF --top-def DEF --lef LEF... --out RST --units RST
                      [--top-netlist SYNTH.v] [--rtl TOP.sv] [--run NAME]

Counts the placed cells of the partition and of the top by kind, and the
top's own cells by RTL unit. Fails when a DEF can't be read, a master or an
instance name falls in no class, or a pin has no direction in the LEF.
"""

import argparse
import re
import sys
import textwrap
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from layout_read import Unreadable, plain, read_def, read_lef  # noqa: E402

GENERATOR = "scripts/cell_report.py"

# ============================================================================
# Classes
# ============================================================================
# Kinds in the order of the table. Standard cells first, then the cells that
# carry no logic.
KINDS = [
    ("logic", "logic cells"),
    ("tie", "tie cells"),
    ("flop", "flops"),
    ("gate", "clock gates"),
    ("clock", "clock-tree buffers and inverters"),
    ("port", "port buffers"),
    ("timing", "timing repair buffers"),
    ("rebuilt", "timing repair, rebuilt logic"),
    ("hold", "hold repair buffers"),
    ("design", "design repair buffers"),
    ("spare", "spare cells and their ties"),
    ("tap", "tap cells"),
    ("fill", "fill and decap cells"),
]
PHYSICAL = ("tap", "fill")
REPAIR = ("timing", "rebuilt", "hold", "design")
ROUTED_COLUMNS = ("flop", "logic", "buffer", "repair")
LABELS = {"own logic": "own logic", "ports": "ports and port trees", "shared": "shared by units",
          "clock tree": "clock tree"}

MASTER_FAMILIES = [
    (r"TAPCELL", "tap"),
    (r"FILLER|DECAP", "fill"),
    (r"DFF|SDF|DHL|DLL", "flop"),
    (r"ICG", "gate"),
    (r"TIEHI|TIELO", "tie"),
    (r"BUF|HB\d|INV|CKINV", "buffer"),
    (r"N?AND\d|N?OR\d|XN?OR\d|AOI?\d|OAI?\d|A2O1A1O?1?I|O2A1O1I|MAJI?|FA|HA", "logic"),
]

# Instance names given by the layout flow and its repairs
NAME_PREFIXES = [
    (r"clkbuf_|clkinv_|clkload", "clock"),
    (r"(input|output)\d+$|[a-z_]+_buffer\d*$", "port"),
    (r"rebuffer\d+|split\d+|clone\d+", "timing"),
    (r"remap\d+", "rebuilt"),
    (r"hold\d+|hold_[a-z]+\d*$|scan_link_", "hold"),
    (r"load_slew\d+|max_length\d+|max_cap\d+|wire\d+|fanout\d+|repeater_", "design"),
    (r"spare_\d+_", "spare"),
    (r"TAP_|PHY_EDGE_|FILLER_|DECAP_", "physical"),
]

# names that synthesis gives: _123_, a register's name with $_, or a path
SYNTHESIZED = re.compile(r"_\d+_$|.*\$_|.*\.")


class Unclassified(Exception):
    pass


def master_family(master, macros):
    if "_ASAP7_" not in master:
        if macros.get(master, {}).get("class", "").startswith("BLOCK"):
            return "macro"
        raise Unclassified(f"master {master} is neither an ASAP7 cell nor a block of the LEF files")
    for pattern, family in MASTER_FAMILIES:
        if re.match(pattern, master):
            return family
    raise Unclassified(f"master {master} is in no class")


def cell_kind(name, master, macros):
    """(kind, family) of one instance."""
    family = master_family(master, macros)
    if family == "macro":
        return "macro", family
    for pattern, kind in NAME_PREFIXES:
        if re.match(pattern, name):
            if kind == "physical":
                if family not in PHYSICAL:
                    raise Unclassified(f"{name} is named as a physical cell but is a {master}")
                return family, family
            if family in PHYSICAL:
                raise Unclassified(f"{name} ({master}) is a physical cell with a logic name")
            if kind not in ("rebuilt", "spare") and family not in ("buffer", "gate"):
                raise Unclassified(f"{name} is named as a {kind} buffer but is a {master}")
            return kind, family
    if family in PHYSICAL:
        return family, family
    if not SYNTHESIZED.match(name):
        raise Unclassified(f"instance {name} ({master}) has a name of no known step")
    return ("logic" if family == "buffer" else family), family


# ============================================================================
# Units
# ============================================================================
def unit_of(name):
    """The first module instance on a hierarchical name, generate scopes
    skipped, or None for a flat name."""
    scopes = re.split(r"\.(?![^\[]*\])", name)[:-1]
    for scope in scopes:
        if scope.startswith("u_"):
            return scope
    return "own logic" if "$_" in name else None


def copies_of(names):
    """Distinct instances of each unit, as {unit: count}."""
    found = defaultdict(set)
    for name in names:
        unit = unit_of(name)
        if unit and unit != "own logic":
            path = name[:name.index(unit) + len(unit)]
            found[unit].add(path)
    return {unit: len(paths) for unit, paths in found.items()}


def modules_of(rtl):
    """{instance: module} of the top's RTL."""
    try:
        text = open(rtl).read()
    except OSError as error:
        raise Unreadable(str(error))
    text = re.sub(r"//[^\n]*", "", text)
    pattern = r"\b(ed_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\("
    return {instance: module for module, instance in re.findall(pattern, text, re.S)}


def attribute(cells, nets, seeds, port_directions, pins_of):
    """Unit of every cell that is not a seed, from the registers it feeds
    (forward) and, failing that, from those that feed it (backward).

    cells: {instance: master}; nets: {net: [(instance or 'PIN', pin)]};
    seeds: {instance: label}, with None for a macro."""
    drivers, sinks = defaultdict(list), defaultdict(list)
    for net, ends in nets.items():
        outs, ins = [], []
        for instance, pin in ends:
            if instance == "PIN":
                direction = port_directions.get(pin)
                label = ("PIN", pin)
                (outs if direction == "INPUT" else ins).append(label)
                continue
            if instance not in cells:
                raise Unreadable(f"net {net} reaches {instance}, which is no component")
            direction = pins_of(cells[instance]).get(pin)
            if direction is None:
                raise Unreadable(f"{cells[instance]} has no pin {pin} with a direction")
            (outs if direction == "OUTPUT" else ins).append(instance)
        for out in outs:
            sinks[out] += ins
        for into in ins:
            drivers[into] += outs

    def label(node):
        if isinstance(node, tuple):
            return "ports"
        return seeds.get(node, "")

    def reach(edges):
        memo = {}
        for root in cells:
            if root in seeds or root in memo:
                continue
            stack = [(root, iter(edges[root]))]
            found = {root: set()}
            while stack:
                node, pending = stack[-1]
                pushed = False
                for other in pending:
                    mark = label(other)
                    if mark != "":
                        if mark is not None:
                            found[node].add(mark)
                    elif other in memo:
                        found[node] |= memo[other]
                    elif other not in found:
                        found[other] = set()
                        stack.append((other, iter(edges[other])))
                        pushed = True
                        break
                if not pushed:
                    stack.pop()
                    memo[node] = frozenset(found.pop(node))
                    if stack:
                        found[stack[-1][0]] |= memo[node]
        return memo

    forward, backward = reach(sinks), reach(drivers)
    units = {}
    for cell in cells:
        if cell in seeds:
            continue
        ahead = forward[cell] - {"ports"}
        behind = backward[cell] - {"ports"}
        if len(ahead) == 1:
            units[cell] = next(iter(ahead))
        elif len(behind) == 1:
            units[cell] = next(iter(behind))
        elif ahead and not behind and "ports" in backward[cell]:
            units[cell] = "ports"
        elif ahead or behind:
            units[cell] = "shared"
        else:
            units[cell] = "ports"
    return units


# ============================================================================
# Netlist of synthesis
# ============================================================================
def read_netlist(path, top):
    """({instance: master}, {net: [(instance or 'PIN', pin)]}, {port bit: direction})"""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    body = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise Unreadable(f"no module {top} in {path}")
    cells, nets, ports = {}, defaultdict(list), {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        declared = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
        if declared:
            direction, high, low, name = declared.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                ports[bit] = direction.upper()
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("wire", "reg", "assign", "module", "supply0", "supply1"):
            if statement and not statement.startswith(("wire", "reg", "(", "assign")):
                raise Unreadable(f"{path}: unparsed statement: {statement[:60]}")
            if statement.startswith("assign"):
                raise Unreadable(f"{path}: assignments are not read: {statement[:60]}")
            continue
        master, name, connections = instance.groups()
        name = plain(name)
        cells[name] = master
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            bits = bit_list(expression)
            width = len(bits)
            for index, net in enumerate(bits):
                if net is None:
                    continue
                pin_name = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                nets[net].append((name, pin_name))
    for net in list(nets):
        if net in ports:
            nets[net].append(("PIN", net))
    return cells, nets, ports


def bit_list(expression):
    """The nets of a connection, most significant first; None for a constant."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression.strip("{} ").split(",")]
    else:
        parts = [expression]
    bits = []
    for part in parts:
        if not part:
            continue
        if re.match(r"\d+'[bhd]", part):
            bits.append(None)
            continue
        sliced = re.match(r"(\S+)\[(\d+):(\d+)\]$", part)
        if sliced:
            name, high, low = sliced.group(1), int(sliced.group(2)), int(sliced.group(3))
            step = -1 if high >= low else 1
            bits += [f"{plain(name)}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits.append(plain(part))
    return bits


# ============================================================================
# Counting
# ============================================================================
def level_counts(layout, macros):
    """Counter of kinds, Counter of macro masters, area by kind, {name: (kind, master)}."""
    kinds, blocks, area, named = Counter(), Counter(), Counter(), {}
    for component in layout["components"]:
        name, master = component["name"], component["master"]
        if component["status"] == "UNPLACED":
            raise Unclassified(f"{name} is not placed")
        kind, _ = cell_kind(name, master, macros)
        named[name] = (kind, master)
        if kind == "macro":
            blocks[master] += 1
            continue
        if master not in macros:
            raise Unclassified(f"master {master} is in no LEF file")
        kinds[kind] += 1
        width, height = macros[master]["size"]
        area[kind] += width * height
    return kinds, blocks, area, named


def top_units(named, layout, macros):
    """Counter of (unit, column) for the top's own cells after routing."""
    cells = {name: master for name, (kind, master) in named.items() if kind not in PHYSICAL}
    seeds = {}
    for name, (kind, master) in named.items():
        if kind in PHYSICAL:
            continue
        if kind == "macro":
            seeds[name] = None
        elif kind == "clock":
            seeds[name] = "clock tree"
        elif kind == "port":
            seeds[name] = "ports"
        elif unit_of(name):
            seeds[name] = unit_of(name)
    directions = {pin["name"]: pin["direction"] for pin in layout["pins"]}
    nets = {net: [end for end in ends if end[0] in cells or end[0] == "PIN"]
            for net, ends in layout["nets"].items()}
    units = attribute(cells, nets, seeds, directions, lambda master: pin_directions(master, macros))
    counts = Counter()
    for name, (kind, master) in named.items():
        if kind in PHYSICAL or kind == "macro":
            continue
        unit = seeds.get(name) or units[name]
        counts[unit, column_of(kind)] += 1
    return counts


def column_of(kind):
    if kind in ("flop", "gate"):
        return "flop"
    if kind in ("clock", "port"):
        return "buffer"
    return "repair" if kind in REPAIR else "logic"


def synth_units(path, top, macros):
    cells, nets, ports = read_netlist(path, top)
    seeds = {}
    for name, master in cells.items():
        family = master_family(master, macros)
        if family == "macro":
            seeds[name] = None
        elif unit_of(name):
            seeds[name] = unit_of(name)
    units = attribute(cells, nets, seeds, {bit: direction for bit, direction in ports.items()},
                      lambda master: pin_directions(master, macros))
    counts = Counter()
    for name, master in cells.items():
        family = master_family(master, macros)
        if family == "macro":
            continue
        column = "flop" if family in ("flop", "gate") else "logic"
        counts[seeds.get(name) or units[name], column] += 1
    return counts, cells


def pin_directions(master, macros):
    if master not in macros:
        raise Unreadable(f"master {master} is in no LEF file")
    return {pin: data["direction"] for pin, data in macros[master]["pins"].items()}


# ============================================================================
# Tables
# ============================================================================
def table(header, rows, align):
    """A simple reST table; align holds 'l' or 'r' per column."""
    cells = [header] + rows
    widths = [max(len(str(row[column])) for row in cells if row is not None) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) if side == "l" else str(value).rjust(width)
                         for value, width, side in zip(row, widths, align)).rstrip()

    out = [rule, line(header), rule]
    for row in rows:
        out.append(rule.replace("=", "-") if row is None else line(row))
    out.append(rule)
    return "\n".join(out)


def banner(name, text):
    rule = "-" * 76
    return f".. {rule}\n.. {name} - {text}\n.. {rule}\n"


def paragraph(text):
    return textwrap.fill(text, 78) + "\n\n"


def number(value):
    return f"{value:,}" if isinstance(value, int) else f"{value:,.0f}"


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--rtl")
    parser.add_argument("--run", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--units", required=True)
    args = parser.parse_args(argv[1:])

    try:
        macros = read_lef(args.lef)
        part_layout = read_def(args.part_def)
        top_layout = read_def(args.top_def, nets=True)
        part = level_counts(part_layout, macros)
        top = level_counts(top_layout, macros)
        units = top_units(top[3], top_layout, macros)
        synthesized, synth_cells = synth_units(args.top_netlist, top_layout["design"], macros) \
            if args.top_netlist else (None, {})
        modules = modules_of(args.rtl) if args.rtl else {}
    except (Unreadable, Unclassified) as error:
        print(f"CELL REPORT FAIL: {error}")
        return 1

    part_name, top_name = part_layout["design"], top_layout["design"]
    placed = top[1].get(part_name, 0)
    if not placed:
        print(f"CELL REPORT FAIL: {top_name} places no {part_name}")
        return 1
    run = f" (run {args.run})" if args.run else ""

    # cells by kind
    def kind_row(kind, label):
        return [label, number(part[0][kind]), number(part[2][kind]), number(top[0][kind]),
                number(top[2][kind]), number(top[0][kind] + placed * part[0][kind]),
                number(top[2][kind] + placed * part[2][kind])]

    rows = [kind_row(kind, label) for kind, label in KINDS if kind not in PHYSICAL]
    rows += [None, summary_row("standard cells, taps and fill aside", part, top, placed,
                               lambda kind: kind not in PHYSICAL), None]
    rows += [kind_row(kind, label) for kind, label in KINDS if kind in PHYSICAL]
    rows += [None, summary_row("standard cells with taps", part, top, placed, lambda kind: kind != "fill"),
             summary_row("standard cells with taps and fill", part, top, placed, lambda kind: True)]
    rows.append(None)
    for master in sorted(set(part[1]) | set(top[1])):
        own = part[1][master]
        die = "" if master == part_name else number(top[1][master] + placed * own)
        rows.append([f"``{master}``", number(own) if own else "", "", number(top[1][master]) if top[1][master] else "",
                     "", die, ""])
    kinds_table = table(["Cells", f"{part_name}", "um²", f"{top_name} own", "um²",
                         f"die, top + {placed} x {part_name}", "um²"], rows, "lrrrrrr")

    unit_rows, names = unit_table(units, synthesized, top[3], synth_cells, modules)
    header = ["Unit", "Module", "Copies"]
    align = "llr"
    if synthesized:
        header += ["Synth. flops", "Synth. logic", "Synth. total"]
        align += "rrr"
    header += ["Flops", "Logic", "Buffers", "Repair", "Routed total"]
    align += "rrrrr"
    units_table = table(header, unit_rows, align)

    with open(args.out, "w") as out:
        out.write(banner(args.out.rsplit("/", 1)[-1], f"placed cells by kind, generated by {GENERATOR}"))
        out.write("\n" + paragraph(f"The placed cells of both levels after routing{run} are given below, "
                                   "counted from the components of each level's final DEF. Areas are the "
                                   "cells' LEF sizes."))
        out.write(kinds_table + "\n")
    with open(args.units, "w") as out:
        out.write(banner(args.units.rsplit("/", 1)[-1], f"the top's cells by unit, generated by {GENERATOR}"))
        source = "synthesized netlist and the final DEF" if synthesized else "final DEF"
        out.write("\n" + paragraph(
            f"The top's own cells{run} are given below by RTL unit, from the {source}. Registers and "
            "clock gates count by their names. Every other cell counts with the unit whose registers "
            "it feeds or, when it feeds none or several, with the unit that feeds it. Cells that only "
            "join ports and partition pins, and the trees of input ports that reach several units, "
            "count with the ports. Buffers are the clock tree's and the ports' own, and repair holds "
            "every cell that the layout's timing, hold and design repairs added or rebuilt."))
        out.write(units_table + "\n")

    print(kinds_table)
    print()
    print(units_table)
    print(f"CELL REPORT PASS: {args.out}, {args.units}")
    return 0


def summary_row(label, part, top, placed, keep):
    kinds = [kind for kind, _ in KINDS if keep(kind)]
    part_cells = sum(part[0][kind] for kind in kinds)
    top_cells = sum(top[0][kind] for kind in kinds)
    part_area = sum(part[2][kind] for kind in kinds)
    top_area = sum(top[2][kind] for kind in kinds)
    return [label, number(part_cells), number(part_area), number(top_cells), number(top_area),
            number(top_cells + placed * part_cells), number(top_area + placed * part_area)]


def unit_table(units, synthesized, named, synth_cells, modules):
    listed = list(modules)
    order = sorted({unit for unit, _ in units} | ({unit for unit, _ in synthesized} if synthesized else set()),
                   key=lambda unit: (unit in LABELS, listed.index(unit) if unit in listed else len(listed), unit))
    copies = copies_of([name for name in named] + list(synth_cells))
    rows = []
    totals = Counter()
    for unit in order:
        module = modules.get(unit, "")
        row = [f"``{unit}``" if unit.startswith("u_") else LABELS.get(unit, unit), f"``{module}``" if module else "",
               copies.get(unit, "")]
        if synthesized:
            flops, logic = synthesized[unit, "flop"], synthesized[unit, "logic"]
            row += [number(flops), number(logic), number(flops + logic)]
            totals["synth flop"] += flops
            totals["synth logic"] += logic
        routed = [units[unit, column] for column in ROUTED_COLUMNS]
        row += [number(value) for value in routed] + [number(sum(routed))]
        for column, value in zip(ROUTED_COLUMNS, routed):
            totals[column] += value
        rows.append(row)
    rows.append(None)
    row = ["total", "", ""]
    if synthesized:
        row += [number(totals["synth flop"]), number(totals["synth logic"]),
                number(totals["synth flop"] + totals["synth logic"])]
    row += [number(totals[column]) for column in ROUTED_COLUMNS]
    row += [number(sum(totals[column] for column in ROUTED_COLUMNS))]
    rows.append(row)
    return rows, order


if __name__ == "__main__":
    sys.exit(main(sys.argv))
