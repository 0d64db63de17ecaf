#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_classes.py - sign-off power of one level by cell class
# ----------------------------------------------------------------------------
"""Usage: power_classes.py --power INSTANCES.tsv --netlist FINAL.v --lib FILE... [options]

Options:
  --report FILE       sign-off's report.json, whose power figures are printed
                      beside the classes
  --clock-port NAME   an input port that carries a clock
                      (default clk, ref_clk and test_clk, where present)
  --clock-pin PIN     a macro output pin that drives a clock (default CLK_OUT)

Prints the cell count and power (internal, switching, leakage, total, in mW)
of each cell class of the level's own cells. Hold buffers are split by the
kind of pin that their chain drives. On the top, a hold buffer whose input is
reached from an s_axis_* port through logic alone, ahead of any register,
lies on the ingress data path, and counts there unless it ends at a scan
input, an SRAM or a partition. The total is the sum of the table, and
the run fails when a row of the table or a statement of the netlist cannot
be read, when a cell falls in two classes, or when the sums disagree.
"""

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

FAIL = "POWER CLASSES FAIL"

MACROS = re.compile(r"^(ed_part|ed_pll|fakeram_\w+|fakeregfile_\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOPS = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
GATES = re.compile(r"^ICG")
BUFFERS = re.compile(r"^(BUF|INV|HB\d|CKINV)")
TIES = re.compile(r"^TIE(HI|LO)")
REPAIR = re.compile(r"^(rebuffer|split|wire|load_slew|max_length|max_cap|fanout|remap|gate_clone|clone)\d")
HOLD = re.compile(r"^hold\d")
PORT_BUFFERS = re.compile(r"^(input|output)\d")
LINKS = re.compile(r"^scan_link_")
ECO = re.compile(r"^eco_")
SPARES = re.compile(r"^spare_")

ROWS = [
    ("clock tree", "clock tree buffers and inverters"),
    ("clock tree", "clock muxes and gates on clock nets"),
    ("clock tree", "scan link delay buffers"),
    ("clock gates", "clock gates"),
    ("flops", "flops"),
    ("hold buffers", "hold, scan input (SI)"),
    ("hold buffers", "hold, flop data input (D)"),
    ("hold buffers", "hold, SRAM input"),
    ("hold buffers", "hold, ingress data path"),
    ("hold buffers", "hold, ingress (partition inputs)"),
    ("hold buffers", "hold, logic"),
    ("repair", "slew and setup repair"),
    ("ports", "port buffers"),
    ("ties", "tie cells"),
    ("logic", "ECO logic"),
    ("spares", "spare cells and their ties"),
    ("logic", "logic"),
    ("physical", "taps and fill"),
    ("macros", "macros"),
]


def fail(message):
    print(f"{FAIL}: {message}")
    sys.exit(1)


# ============================================================================
# Inputs
# ============================================================================
def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} line 1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields, not 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a figure is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-15) + 1e-18:
                fail(f"{path} line {number}: total is not the sum of its parts")
            if fields[0] in power:
                fail(f"{path} line {number}: {fields[0]} given twice")
            power[fields[0]] = (fields[1], values)
    if not power:
        fail(f"{path}: no instances")
    return power


def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text))
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            pins = directions.setdefault(cell.group(1), {})
            body = text[cell.end():end]
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                found = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[pin.end():pin.end() + 4000])
                if found:
                    pins.setdefault(pin.group(1), found.group(1))
    return directions


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def expand(connection, widths, pin):
    """Bits of one connection, named pin[i] from the high bit down."""
    connection = connection.strip()
    if connection.startswith("{"):
        parts = [part.strip() for part in split_top(connection[1:-1])]
        bits = []
        for part in parts:
            bits.extend(expand_net(part, widths))
        return [(f"{pin}[{len(bits) - 1 - index}]", net) for index, net in enumerate(bits)]
    bits = expand_net(connection, widths)
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", net) for index, net in enumerate(bits)]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return parts


def expand_net(text, widths):
    text = text.strip()
    if not text:
        return [None]
    if text.startswith("\\"):
        return [plain(text + " ")]
    if re.match(r"^\d+'[bh]", text):
        base, digits = text.split("'")[1][0], text.split("'")[1][1:]
        width = int(text.split("'")[0])
        value = int(digits, 2 if base == "b" else 16)
        return [f"const{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    ranged = re.match(r"^([\w$]+)\s*\[(\d+)(?::(\d+))?\]$", text)
    if ranged:
        name, high, low = ranged.group(1), int(ranged.group(2)), ranged.group(3)
        if low is None:
            return [f"{name}[{high}]"]
        low = int(low)
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if text in widths:
        high, low = widths[text]
        step = -1 if high >= low else 1
        return [f"{text}[{bit}]" for bit in range(high, low + step, step)]
    return [text]


def read_netlist(path):
    """Ports (name: direction) and instances (name: (cell, {pin: net}))."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, re.S)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, where a flat netlist has one")
    body = modules[0]
    ports, widths, instances = {}, {}, {}
    for number, statement in enumerate(body.split(";")):
        statement = " ".join(statement.split())
        if not statement or statement.startswith("module") or statement == "endmodule":
            continue
        declared = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement)
        if declared:
            kind, high, low, names = declared.groups()
            for name in names.split(","):
                name = plain(name.strip() + " ")
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind != "wire":
                    bits = expand_net(name, widths) if high is not None else [name]
                    for bit in bits:
                        ports[bit] = kind
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not read: {statement[:80]}")
        instance = re.match(r"^([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement)
        if not instance:
            fail(f"{path}: statement {number} cannot be read: {statement[:80]}")
        cell, name, connections = instance.group(1), plain(instance.group(2) + " "), instance.group(3)
        pins = {}
        for connection in re.finditer(r"\.([\w$]+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            for bit, net in expand(connection.group(2), widths, connection.group(1)):
                if net is not None:
                    pins[bit] = net
        instances[name] = (cell, pins)
    return ports, instances


# ============================================================================
# Connectivity
# ============================================================================
class Design:
    def __init__(self, ports, instances, directions):
        self.ports = ports
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        for port, kind in ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in instances.items():
            known = directions.get(cell)
            if known is None:
                fail(f"no library view of {cell} ({name})")
            for pin, net in pins.items():
                direction = known.get(pin) or known.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    fail(f"{cell} has no pin {pin} in its view ({name})")
                if net.startswith("const"):
                    continue
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def input_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def output_net(self, name):
        cell, pins = self.instances[name]
        for pin in ("Y", "GCLK"):
            if pin in pins:
                return pins[pin]
        return None


def clock_network(design, clock_ports, clock_pins):
    """Cells on the clock nets, found forwards from the clock sources."""
    buffers, muxes = set(), set()
    waiting = [port for port in clock_ports if design.ports.get(port) == "input"]
    for name, (cell, pins) in design.instances.items():
        if MACROS.match(cell):
            waiting.extend(pins[pin] for pin in clock_pins if pin in pins)
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            if name == "port":
                continue
            cell = design.cell(name)
            if FLOPS.match(cell) or MACROS.match(cell) or TIES.match(cell):
                continue
            if GATES.match(cell):
                if pin == "CLK":
                    waiting.append(design.output_net(name))
                continue
            if BUFFERS.match(cell):
                buffers.add(name)
            else:
                muxes.add(name)
            waiting.append(design.output_net(name))
    return buffers, muxes


def port_fed_nets(design, prefixes):
    """Nets reached from the given input ports through combinational cells."""
    waiting = [port for port, kind in design.ports.items()
               if kind == "input" and any(port.startswith(prefix) for prefix in prefixes)]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            if name == "port":
                continue
            cell = design.cell(name)
            if FLOPS.match(cell) or MACROS.match(cell) or GATES.match(cell):
                continue
            output = design.output_net(name)
            if output:
                waiting.append(output)
    return seen


def hold_kind(design, name, ingress_nets):
    """Kind of the pins at the end of a hold buffer's chain."""
    kinds = set()
    waiting = [design.output_net(name)]
    while waiting:
        net = waiting.pop()
        for load, pin in design.loads.get(net, []):
            if load == "port":
                kinds.add("logic")
                continue
            cell = design.cell(load)
            if HOLD.match(load):
                waiting.append(design.output_net(load))
            elif cell.startswith("fake"):
                kinds.add("SRAM input")
            elif cell == "ed_part":
                kinds.add("ingress (partition inputs)")
            elif FLOPS.match(cell) and pin == "SI":
                kinds.add("scan input (SI)")
            elif FLOPS.match(cell) and pin == "D":
                kinds.add("flop data input (D)")
            else:
                kinds.add("logic")
    # On the top's ingress path, data and logic ends count as ingress.
    if design.input_net(name, "A") in ingress_nets:
        kinds = {"ingress data path" if kind in ("flop data input (D)", "logic") else kind for kind in kinds}
    return kinds


# ============================================================================
# Classes
# ============================================================================
def classify(design, power, clock_ports, clock_pins):
    clock_buffers, clock_muxes = clock_network(design, clock_ports, clock_pins)
    top = "ed_part" in {cell for cell, _ in design.instances.values()}
    ingress_nets = port_fed_nets(design, ("s_axis_",)) if top else set()
    rows, mixed, on_clock = {}, 0, []
    for name, (cell, values) in power.items():
        if name not in design.instances:
            if PHYSICAL.match(cell) and not any(values):
                rows[name] = "taps and fill"
                continue
            fail(f"{name} ({cell}) has power but is not in the netlist")
        if design.cell(name) != cell:
            fail(f"{name} is {cell} in the power table and {design.cell(name)} in the netlist")
        rules = []
        if MACROS.match(cell):
            rules.append("macros")
        if PHYSICAL.match(cell):
            rules.append("taps and fill")
        if name in clock_buffers:
            rules.append("clock tree buffers and inverters")
        if name in clock_muxes:
            rules.append("clock muxes and gates on clock nets")
        if LINKS.match(name):
            rules.append("scan link delay buffers")
        if GATES.match(cell):
            rules.append("clock gates")
        if FLOPS.match(cell):
            rules.append("flops")
        if HOLD.match(name):
            kinds = hold_kind(design, name, ingress_nets)
            if len(kinds) != 1:
                mixed += 1
                # A chain that ends at several kinds counts under the first in this order.
                for kind in ("SRAM input", "scan input (SI)", "ingress (partition inputs)",
                             "ingress data path", "flop data input (D)", "logic"):
                    if kind in kinds:
                        kinds = {kind}
                        break
            rules.append("hold, " + kinds.pop())
        if REPAIR.match(name):
            rules.append("slew and setup repair")
        if PORT_BUFFERS.match(name):
            rules.append("port buffers")
        if SPARES.match(name):
            rules.append("spare cells and their ties")
        elif TIES.match(cell):
            rules.append("tie cells")
        if ECO.match(name):
            rules.append("ECO logic")
        # A repair or port buffer that carries a clock counts with the tree.
        if "clock tree buffers and inverters" in rules and len(rules) == 2 \
                and rules[1] in ("slew and setup repair", "port buffers"):
            on_clock.append(f"{name} ({cell})")
            rules = rules[:1]
        if len(rules) > 1:
            fail(f"{name} ({cell}) falls in {len(rules)} classes: {', '.join(rules)}")
        rows[name] = rules[0] if rules else "logic"
    return rows, mixed, on_clock


def main():
    parser = argparse.ArgumentParser(description="sign-off power by cell class")
    parser.add_argument("--power", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--report")
    parser.add_argument("--clock-port", action="append")
    parser.add_argument("--clock-pin", action="append")
    args = parser.parse_args()

    power = read_power(args.power)
    ports, instances = read_netlist(args.netlist)
    missing = sorted(name for name in instances if name not in power)
    if missing:
        fail(f"{len(missing)} cells of the netlist have no power, {missing[0]} first")
    design = Design(ports, instances, read_directions(args.lib))
    rows, mixed, on_clock = classify(design, power, args.clock_port or ["clk", "ref_clk", "test_clk"],
                           args.clock_pin or ["CLK_OUT"])

    sums = {label: [0, 0.0, 0.0, 0.0, 0.0] for _, label in ROWS}
    cells = defaultdict(lambda: defaultdict(int))
    for name, label in rows.items():
        cell, values = power[name]
        sums[label][0] += 1
        for index in range(4):
            sums[label][index + 1] += values[index] * 1e3
        cells[label][cell] += 1

    # ========================================================================
    # Table
    # ========================================================================
    print(f"Power by cell class: {args.power}")
    print(f"Netlist: {args.netlist}")
    print()
    print(f"{'Class':<40}{'Cells':>8}{'Internal':>11}{'Switching':>11}{'Leakage':>11}{'Total':>11}")
    print(f"{'':<40}{'':>8}{'mW':>11}{'mW':>11}{'mW':>11}{'mW':>11}")
    grand = [0, 0.0, 0.0, 0.0, 0.0]
    standard = 0
    for group, label in ROWS:
        count, *values = sums[label]
        if not count:
            continue
        print(f"{label:<40}{count:>8}" + "".join(f"{value:>11.4f}" for value in values))
        grand = [grand[0] + count] + [grand[index + 1] + values[index] for index in range(4)]
        if group not in ("physical", "macros"):
            standard += count
    print(f"{'sum':<40}{grand[0]:>8}" + "".join(f"{value:>11.4f}" for value in grand[1:]))

    table = [sum(values[index] for _, values in power.values()) * 1e3 for index in range(4)]
    print(f"{'power table':<40}{len(power):>8}" + "".join(f"{value:>11.4f}" for value in table))
    for index in range(4):
        if abs(table[index] - grand[index + 1]) > 1e-6 * max(abs(table[index]), 1.0):
            fail("the classes do not add up to the power table")
    print()
    print(f"The classes add up to the power table. Standard cells, taps and fill aside: {standard}.")

    hold = {label: count for label, count in ((label, sums[label][0]) for _, label in ROWS)
            if label.startswith("hold, ") and count}
    print(f"Hold buffers: {sum(hold.values())}, of which {mixed} drive more than one kind of pin "
          "(counted under SRAM, SI, ingress, D, logic, in that order).")
    masters = defaultdict(int)
    for label in hold:
        for cell, count in cells[label].items():
            masters[cell] += count
    print("Hold buffer cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(masters.items())))
    if on_clock:
        print("Repair or port buffers on clock nets, counted with the tree: " + ", ".join(on_clock))
    links = cells["scan link delay buffers"]
    if links:
        print("Scan link delay buffers: " + ", ".join(f"{cell} {count}" for cell, count in sorted(links.items())))
    macros = cells["macros"]
    if macros:
        print("Macros: " + ", ".join(f"{cell} {count}" for cell, count in sorted(macros.items())))

    # ========================================================================
    # Sign-off's figures
    # ========================================================================
    if args.report:
        figures = json.load(open(args.report)).get("figures", {})
        print()
        print("Sign-off's figures (report.json):")
        for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                    "leakage_power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw"):
            if key not in figures:
                fail(f"{args.report} has no {key}")
            print(f"  {key:<28}{figures[key]:>11.4f}")


if __name__ == "__main__":
    main()
