#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# interlock_patch.py - spare-cell hand patch of the 1.2 top
# ----------------------------------------------------------------------------
"""Apply a hand patch on spare cells to the release 1.2 top netlist.

Usage:
  interlock_patch.py netlist NETLIST.v PATCH.txt OUT.v [ASSIGNMENT.txt]
  interlock_patch.py assign NETLIST.v PATCH.txt FINAL.def OUT.txt [GROUPS.txt]
  interlock_patch.py edits NETLIST.v PATCH.txt ASSIGNMENT.txt OUT.tcl

netlist writes the patched netlist: each gate is a new instance eco_NAME,
or, with an assignment, the spare cell that the assignment names, taken off
its tie net. assign gives each gate the nearest free spare of its kind to
its pins in the DEF and lists the nets that will change with their layers.
A line "NAME GROUP" of GROUPS.txt keeps gate NAME to that spare group.
edits writes the connection changes for the layout's ECO script.
"""

import math
import re
import sys
from collections import defaultdict

CELL_SUFFIX = '_ASAP7_75t_R'
OUTPUT_PINS = {'Y', 'QN', 'Q', 'L', 'H', 'CON', 'SN', 'GCLK'}
GATE_PINS = {
    'INVx1': ['A'],
    'BUFx2': ['A'],
    'NAND2x1': ['A', 'B'],
    'NOR2x1': ['A', 'B'],
    'AO22x1': ['A1', 'A2', 'B1', 'B2'],
    'OA22x2': ['A1', 'A2', 'B1', 'B2'],
}


def fail(message):
    sys.exit(f'interlock_patch: {message}')


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        module = re.search(r'^module allium_ed\b.*?^endmodule', self.text, re.S | re.M)
        if not module:
            fail(f'no module allium_ed in {path}')
        self.cells = {}
        self.spans = {}
        self.loads = defaultdict(list)
        self.driver = {}
        pattern = re.compile(r'^ (\w+) (\\\S+ |\w+) \((.*?)\);\n', re.S | re.M)
        for match in pattern.finditer(self.text, module.start(), module.end()):
            kind, name, body = match.groups()
            if kind in ('input', 'output', 'wire', 'inout'):
                continue
            name = name.strip().lstrip('\\')
            pins = dict(re.findall(r'\.(\w+)\((\\\S+ |[^()\s]+)\)', body))
            pins = {pin: net.strip().lstrip('\\') for pin, net in pins.items()}
            self.cells[name] = (kind, pins)
            self.spans[name] = match.span()
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.end = module.end() - len('endmodule')

    def register(self, name):
        found = [cell for cell in self.cells if cell.startswith(name + '$')]
        if len(found) != 1:
            fail(f'{len(found)} registers named {name}')
        return found[0]

    def qn(self, name):
        kind, pins = self.cells[self.register(name)]
        if 'QN' not in pins:
            fail(f'register {name} has no QN net')
        return pins['QN']

    def true_value(self, name):
        net = self.qn(name)
        inverters = [cell for cell, pin in self.loads[net] if self.cells[cell][0].startswith('INVx')]
        if len(inverters) != 1:
            fail(f'{len(inverters)} inverters on the QN net of {name}')
        return self.cells[inverters[0]][1]['Y']


def escaped(net):
    return f'\\{net} ' if re.search(r'[^\w]', net) else net


# ============================================================================
# Patch
# ============================================================================
def read_patch(path):
    gates, moves = [], []
    for number, line in enumerate(open(path), 1):
        words = line.split('#')[0].split()
        if not words:
            continue
        if words[0] == 'gate' and len(words) >= 4:
            name, kind = words[1], words[2]
            if kind not in GATE_PINS:
                fail(f'{path}:{number}: {kind} is not a spare kind')
            pins = dict(word.split('=', 1) for word in words[3:])
            if sorted(pins) != sorted(GATE_PINS[kind]):
                fail(f'{path}:{number}: {kind} takes {GATE_PINS[kind]}, not {sorted(pins)}')
            gates.append((name, kind, pins))
        elif words[0] == 'move' and len(words) == 3:
            instance, pin = words[1].split('/')
            moves.append((instance, pin, words[2]))
        else:
            fail(f'{path}:{number}: unparsed line')
    names = [gate[0] for gate in gates]
    if len(set(names)) != len(names):
        fail(f'{path}: a gate name is used twice')
    return gates, moves


def resolve(netlist, gates, signal):
    if signal.startswith('%'):
        instance, _, pin = signal[1:].partition('/')
        if instance not in netlist.cells or pin not in netlist.cells[instance][1]:
            fail(f'no pin {signal[1:]}')
        return netlist.cells[instance][1][pin]
    if signal.startswith('@'):
        if signal[1:] not in [gate[0] for gate in gates]:
            fail(f'no gate {signal[1:]}')
        return f'eco_{signal[1:]}'
    if signal.startswith('~'):
        return netlist.qn(signal[1:])
    return netlist.true_value(signal)


def resolved(netlist, gates, moves):
    """Gates with their nets, and the moved pins with old and new nets"""
    nets = [(name, kind, {pin: resolve(netlist, gates, signal) for pin, signal in pins.items()})
            for name, kind, pins in gates]
    pins = []
    for instance, pin, signal in moves:
        if instance not in netlist.cells or pin not in netlist.cells[instance][1]:
            fail(f'no pin {instance}/{pin}')
        pins.append((instance, pin, netlist.cells[instance][1][pin], resolve(netlist, gates, signal)))
    return nets, pins


def read_assignment(path):
    assignment = {}
    for line in open(path):
        words = line.split('#')[0].split()
        if len(words) >= 2 and words[0] != 'gate':
            assignment[words[0]] = words[1]
    return assignment


# ============================================================================
# Commands
# ============================================================================
def write_netlist(netlist_path, patch_path, out_path, assignment_path=None):
    netlist = Netlist(netlist_path)
    gates, moves = read_patch(patch_path)
    nets, pins = resolved(netlist, gates, moves)
    assignment = read_assignment(assignment_path) if assignment_path else {}

    moved = {}
    for instance, pin, old, new in pins:
        start, end = netlist.spans[instance]
        text = moved.get(instance, netlist.text[start:end])
        count = len(re.findall(rf'\.{pin}\({re.escape(escaped(old))}\)', text))
        if count != 1:
            fail(f'{instance}/{pin} found {count} times')
        moved[instance] = re.sub(rf'\.{pin}\({re.escape(escaped(old))}\)', f'.{pin}({new})', text)
    edits = [(*netlist.spans[instance], text) for instance, text in moved.items()]

    wires = ''.join(f' wire eco_{name};\n' for name, kind, pins in nets)
    added = []
    for name, kind, pins in nets:
        connections = [f'.{pin}({escaped(net)})' for pin, net in pins.items()] + [f'.Y(eco_{name})']
        if assignment:
            spare = assignment.get(name)
            if spare not in netlist.cells or netlist.cells[spare][0] != kind + CELL_SUFFIX:
                fail(f'gate {name}: {spare} is no spare {kind}')
            start, end = netlist.spans[spare]
            edits.append((start, end, f' {kind}{CELL_SUFFIX} {spare} ({", ".join(connections)});\n'))
        else:
            added.append(f' {kind}{CELL_SUFFIX} eco_gate_{name} ({", ".join(connections)});\n')

    # the new wires ahead of the first cell, the new cells at the end
    first = min(start for start, end in netlist.spans.values())
    edits.append((netlist.end, netlist.end, ''.join(added)))
    edits.append((first, first, wires))
    text = netlist.text
    for start, end, new in sorted(edits, key=lambda edit: (edit[0], edit[1]), reverse=True):
        text = text[:start] + new + text[end:]
    open(out_path, 'w').write(text)
    print(f'{len(nets)} gates, {len(moves)} pins moved: {out_path}')


def def_places(def_path):
    text = open(def_path).read()
    start, end = text.index('\nCOMPONENTS'), text.index('END COMPONENTS')
    places = {}
    for match in re.finditer(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text[start:end]):
        places[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    start, end = text.index('\nNETS'), text.index('END NETS')
    layers = {}
    for block in text[start:end].split('\n    - ')[1:]:
        name = block.split(None, 1)[0].replace('\\', '')
        layers[name] = sorted(set(re.findall(r'(?:ROUTED|NEW) (M\d+) ', block)), key=lambda layer: int(layer[1:]))
    return places, layers


def assign(netlist_path, patch_path, def_path, out_path, groups_path=None):
    netlist = Netlist(netlist_path)
    gates, moves = read_patch(patch_path)
    nets, pins = resolved(netlist, gates, moves)
    places, layers = def_places(def_path)
    groups = {}
    if groups_path:
        for line in open(groups_path):
            words = line.split('#')[0].split()
            if words:
                if len(words) != 2 or words[0] not in [gate[0] for gate in gates]:
                    fail(f'{groups_path}: unparsed line: {line.strip()}')
                groups[words[0]] = words[1]

    spares = defaultdict(list)
    for name, (cell, x, y) in sorted(places.items()):
        match = re.match(r'spare_(\d+)_(\w+?)_\d+$', name)
        # a spare that an earlier ECO joined drives a net and is not free
        if match and match.group(2) != 'tie' and 'Y' not in netlist.cells.get(name, ('', {}))[1]:
            spares[cell.replace(CELL_SUFFIX, '')].append((name, match.group(1), x, y))

    # pins of each net: the driver and the loads, moved pins included
    ends = defaultdict(list)
    for name, kind, gate_pins in nets:
        for pin, net in gate_pins.items():
            ends[f'eco_{name}'].append(net)
    for instance, pin, old, new in pins:
        ends[new].append(instance)

    def net_place(net):
        cells = []
        if net in netlist.driver:
            cells.append(netlist.driver[net][0])
        cells += [cell for cell, pin in netlist.loads.get(net, [])]
        points = [places[cell][1:] for cell in cells if cell in places]
        if not points:
            fail(f'net {net} has no placed cell')
        return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

    # gates in the patch's order, each to the free spare of its kind nearest
    # to the mean place of the nets that it reads and the cells that it drives
    used, assignment, where = set(), {}, {}
    for name, kind, gate_pins in nets:
        points = [where[net] if net in where else net_place(net) for net in gate_pins.values()]
        points += [places[instance][1:] for instance, pin, old, new in pins if new == f'eco_{name}']
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        free = [spare for spare in spares[kind] if spare[0] not in used
                and groups.get(name, spare[1]) == spare[1]]
        if not free:
            fail(f'no free spare {kind} for {name}')
        spare = min(free, key=lambda spare: (math.hypot(spare[2] - x, spare[3] - y), spare[0]))
        used.add(spare[0])
        assignment[name] = spare
        where[f'eco_{name}'] = (spare[2], spare[3])

    # nets that change: new nets, nets that gain or lose a pin, and tie nets
    new_nets = sorted(f'eco_{name}' for name, kind, gate_pins in nets)
    gain = sorted({net for name, kind, gate_pins in nets for net in gate_pins.values()
                   if not net.startswith('eco_')})
    lose = sorted({old for instance, pin, old, new in pins})
    ties = sorted({f'spare_{spare[1]}_low' for spare in assignment.values()})

    with open(out_path, 'w') as out:
        out.write(f'# Generated by scripts/interlock_patch.py assign from {patch_path}\n'
                  f'# and {def_path}; regenerated by make, never edited.\n\n')
        out.write(f'{"gate":<24} {"spare":<24} {"x um":>8} {"y um":>8}\n')
        for name, kind, gate_pins in nets:
            spare = assignment[name]
            out.write(f'{name:<24} {spare[0]:<24} {spare[2]:8.3f} {spare[3]:8.3f}\n')
        out.write(f'\n# groups used: {" ".join(sorted({spare[1] for spare in assignment.values()}))}\n')
        out.write(f'# estimate of nets rerouted: {len(new_nets) + len(set(gain) | set(lose)) + len(ties)}'
                  f' ({len(new_nets)} new, {len(set(gain) - set(lose))} gain a pin,'
                  f' {len(set(lose))} lose a pin, {len(ties)} tie nets)\n\n')
        out.write('# nets that change, with their release 1.2 layers\n')
        for label, group in (('new', new_nets), ('gains', gain), ('loses', lose), ('tie', ties)):
            for net in group:
                out.write(f'# {label:<6} {net:<28} {" ".join(layers.get(net, [])) or "-"}\n')
    print(f'{len(assignment)} gates assigned: {out_path}')


def write_edits(netlist_path, patch_path, assignment_path, out_path):
    netlist = Netlist(netlist_path)
    gates, moves = read_patch(patch_path)
    nets, pins = resolved(netlist, gates, moves)
    assignment = read_assignment(assignment_path)
    with open(out_path, 'w') as out:
        out.write('# Generated by scripts/interlock_patch.py edits; never edited.\n')
        out.write('set eco_gates {\n')
        for name, kind, gate_pins in nets:
            spare = assignment.get(name)
            if spare not in netlist.cells or netlist.cells[spare][0] != kind + CELL_SUFFIX:
                fail(f'gate {name}: {spare} is no spare {kind}')
            connections = ' '.join(f'{pin} {{{net}}}' for pin, net in gate_pins.items())
            out.write(f'    {{{spare} eco_{name} {{{connections}}}}}\n')
        out.write('}\nset eco_moves {\n')
        for instance, pin, old, new in pins:
            out.write(f'    {{{instance} {pin} {{{old}}} {new}}}\n')
        out.write('}\n')
    print(f'{len(nets)} gates, {len(pins)} moves: {out_path}')


def main():
    commands = {'netlist': (write_netlist, (3, 4)), 'assign': (assign, (4, 5)), 'edits': (write_edits, (4,))}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) - 2 not in commands[sys.argv[1]][1]:
        sys.exit(__doc__.strip())
    commands[sys.argv[1]][0](*sys.argv[2:])


if __name__ == '__main__':
    main()
