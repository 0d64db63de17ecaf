#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_classes.py - failing setup endpoints counted by class
# ----------------------------------------------------------------------------
"""Usage: timing_classes.py TABLE.tsv [--rst]

Reads the table of scripts/timing_classes.tcl and prints, for each class of
path, the failing endpoints, the worst slack of the endpoints listed (which
may include some that pass), TNS, and the Vt content of the class's ten
worst paths. The table must end with its END line, and every line must
parse.
"""

import re
import sys
from collections import defaultdict

PARTITION = re.compile(r'^(u_part_\w+)/')

# Partition classes by endpoint register, in the order of the table
LOOP_STAGES = [
    ('loop S0 (v)', re.compile(r'u_lane\.(value_i|value_q)\b')),
    ('loop S1 (fold)', re.compile(r'u_quant\.s1_')),
    ('loop S2 (level)', re.compile(r'u_quant\.(s2_|held_)')),
    ('loop S3 (error)', re.compile(r'u_lane\.loop_(e|t7|t3)_')),
]
INGRESS_PORT = re.compile(r'u_ingress\.(main|skid)_')
EGRESS_PORT = re.compile(r'u_egress\.(m_t\w+|valid_q|last_q)\b')
HOLD_CONE = re.compile(r'u_sched\.(busy_q|tag_\w+_q)|u_cfg\.snap_tag|u_ingress\.(main|skid)_user_q')

CLASSES = [name for name, _ in LOOP_STAGES] + [
    'partition, other lane registers',
    'partition, other units',
    'SRAM reads',
    'SRAM writes',
    'clock-gate enables',
    'partition ports',
    'scheduler hold cone',
    'spine and mid-spine stage',
    'port registers, ingress',
    'port registers, egress',
    'top, other',
]


def fail(message):
    sys.exit(f'TIMING CLASSES FAIL: {message}')


def vt_of(master):
    for suffix, name in (('_SL', 'SLVT'), ('_L', 'LVT'), ('_R', 'RVT')):
        if master.endswith(suffix):
            return name
    return None


def classify(endpoint, startpoint, cells):
    end_part = PARTITION.match(endpoint)
    start_part = PARTITION.match(startpoint)
    masters = [cell.rsplit(':', 1)[1] for cell in cells]
    if masters and masters[-1].startswith('ICG'):
        return 'clock-gate enables'
    if masters and masters[-1].startswith('fake'):
        return 'SRAM writes'
    if masters and masters[0].startswith('fake'):
        return 'SRAM reads'
    if end_part or start_part:
        if not end_part or not start_part or end_part.group(1) != start_part.group(1):
            return 'partition ports'
        for name, pattern in LOOP_STAGES:
            if pattern.search(endpoint):
                return name
        if '.u_lane.' in endpoint:
            return 'partition, other lane registers'
        return 'partition, other units'
    if HOLD_CONE.search(startpoint):
        return 'scheduler hold cone'
    if '.u_pipe.' in endpoint or '.u_pipe.' in startpoint:
        return 'spine and mid-spine stage'
    if startpoint.startswith('s_axis_') or INGRESS_PORT.search(endpoint):
        return 'port registers, ingress'
    if startpoint.startswith('m_axis_') or endpoint.startswith('m_axis_') or EGRESS_PORT.search(endpoint):
        return 'port registers, egress'
    return 'top, other'


def main():
    args = sys.argv[1:]
    rst = '--rst' in args
    args = [arg for arg in args if arg != '--rst']
    if len(args) != 1:
        sys.exit(__doc__.strip())
    try:
        lines = open(args[0]).read().splitlines()
    except OSError as error:
        fail(str(error))

    paths = defaultdict(list)
    end = None
    for number, line in enumerate(lines, 1):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split('\t')
        if fields[0] == 'END':
            if len(fields) != 5:
                fail(f'line {number}: END line with {len(fields)} fields')
            end = (int(fields[1]), float(fields[2]), float(fields[3]), fields[4])
            continue
        if end is not None:
            fail(f'line {number}: a path after the END line')
        if len(fields) != 4:
            fail(f'line {number}: {len(fields)} fields')
        try:
            slack = float(fields[0])
        except ValueError:
            fail(f'line {number}: slack {fields[0]}')
        cells = fields[3].split()
        if any(':' not in cell for cell in cells):
            fail(f'line {number}: a cell without its master')
        paths[classify(fields[1], fields[2], cells)].append((slack, fields[1], fields[2], cells))
    if end is None:
        fail('no END line, the table was cut short')
    count = sum(len(entries) for entries in paths.values())
    if count != end[0]:
        fail(f'{count} paths read, the END line gives {end[0]}')

    header = ('class', 'failing', 'WNS ps', 'TNS ps', 'LVT/RVT/SLVT')
    rows = []
    for name in CLASSES:
        entries = sorted(paths.get(name, []))
        if not entries:
            rows.append((name, '0', '-', '-', '-'))
            continue
        mix = defaultdict(int)
        for _, _, _, cells in entries[:10]:
            for cell in cells:
                vt = vt_of(cell.rsplit(':', 1)[1])
                if vt:
                    mix[vt] += 1
        total = sum(mix.values()) or 1
        vts = '/'.join(f"{100 * mix[vt] / total:.0f}" for vt in ('LVT', 'RVT', 'SLVT'))
        failing = [entry[0] for entry in entries if entry[0] < 0]
        rows.append((name, str(len(failing)), f'{entries[0][0]:.1f}',
                     f'{sum(failing):.1f}', vts + ' %'))
    failing = sum(1 for entries in paths.values() for entry in entries if entry[0] < 0)
    rows.append(('all', str(failing), f'{end[1]:.1f}', f'{end[2]:.1f}', ''))

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(5)]
    if rst:
        rule = '  '.join('=' * width for width in widths)
        print(rule)
        print('  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print('  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)
    else:
        for row in [header] + rows:
            print('  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print()
        for name in CLASSES:
            entries = sorted(paths.get(name, []))
            if entries:
                slack, endpoint, startpoint, cells = entries[0]
                print(f'worst {name}: {slack:.1f} ps, {startpoint} -> {endpoint}, {len(cells)} cells')
    if end[3]:
        print(f'note: {end[3]}, so the figures are estimates')
    print(f'TIMING CLASSES {failing} failing endpoints of {count} listed, WNS {end[1]:.1f} ps, TNS {end[2]:.1f} ps')


if __name__ == '__main__':
    main()
