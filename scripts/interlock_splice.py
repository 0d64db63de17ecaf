#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# interlock_splice.py - new wiring spliced into the patched DEF
# ----------------------------------------------------------------------------
"""Usage: interlock_splice.py PATCHED.def SCRATCH.def BRANCHED.txt OUT.def

Every net that the scratch session routed takes its wiring from there, and
each other net and every other section are copied unchanged. A net listed
in BRANCHED.txt kept its wiring and gained a branch: each of its old vias
must be in the new wiring, each old patch inside a new one, and each old
segment covered by new segments on its layer and line, or the splice stops.
"""

import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f'interlock_splice: {message}')


def nets_section(text):
    start = re.search(r'^NETS \d+ ;\n', text, re.M)
    end = text.find('\nEND NETS', start.end() if start else 0)
    if not start or end < 0:
        fail('no NETS section')
    return start.end(), end + 1


def entries(text, start, end):
    """Net name to (span of the entry, span of its wiring or None)"""
    found = {}
    for match in re.finditer(r'^    - (\S+) .*?;\n', text[start:end], re.S | re.M):
        span = (start + match.start(), start + match.end())
        routed = re.search(r'\n      \+ ROUTED .*?(?= ;\n)', match.group(0), re.S)
        wiring = (span[0] + routed.start(), span[0] + routed.end()) if routed else None
        found[match.group(1)] = (span, wiring)
    return found


def shapes(wiring):
    """Segments by layer and line, and the set of vias and patches"""
    segments = defaultdict(list)
    boxes = defaultdict(list)
    points = set()
    for line in wiring.strip().split('\n'):
        words = line.replace('+ ROUTED', 'NEW').split()
        if not words or words[0] != 'NEW':
            fail(f'unparsed wiring: {line.strip()}')
        layer = words[1]
        coords = re.findall(r'\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)', line)
        patch = re.search(r'\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)', line)
        if patch:
            x, y, x1, y1, x2, y2 = map(int, patch.groups())
            boxes[layer].append((x + x1, y + y1, x + x2, y + y2))
        elif len(coords) == 2:
            (x1, y1), (x2, y2) = coords
            x2 = x1 if x2 == '*' else x2
            y2 = y1 if y2 == '*' else y2
            x1, y1, x2, y2 = map(int, (x1, y1, x2, y2))
            if x1 == x2:
                segments[(layer, 'x', x1)].append((min(y1, y2), max(y1, y2)))
            elif y1 == y2:
                segments[(layer, 'y', y1)].append((min(x1, x2), max(x1, x2)))
            else:
                fail(f'diagonal wiring: {line.strip()}')
        else:
            points.add(re.sub(r'\s+', ' ', line.replace('+ ROUTED', 'NEW').strip()))
    return segments, boxes, points


def covered(old, new):
    """Old segments, patches and vias that the new wiring lacks"""
    old_segments, old_boxes, old_points = old
    new_segments, new_boxes, new_points = new
    missing = sorted(old_points - new_points)
    for layer, boxes in old_boxes.items():
        for box in boxes:
            if not any(other[0] <= box[0] and other[1] <= box[1] and other[2] >= box[2] and other[3] >= box[3]
                       for other in new_boxes.get(layer, [])):
                missing.append(f'{layer} patch {box}')
    for key, spans in old_segments.items():
        union = sorted(new_segments.get(key, []))
        for low, high in spans:
            reach = low
            for start, end in union:
                if start <= reach:
                    reach = max(reach, end)
            if reach < high:
                missing.append(f'{key[0]} {key[1]}={key[2]} {low}..{high}')
    return missing


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip())
    patched_path, scratch_path, branched_path, out_path = sys.argv[1:]
    patched = open(patched_path).read()
    scratch = open(scratch_path).read()
    branched = {line.strip() for line in open(branched_path) if line.strip()}

    patched_nets = entries(patched, *nets_section(patched))
    scratch_nets = entries(scratch, *nets_section(scratch))
    routed = {name for name, (span, wiring) in scratch_nets.items() if wiring}
    if not branched <= routed:
        fail(f'branches not routed: {" ".join(sorted(branched - routed))}')

    edits = []
    for name in sorted(routed):
        if name not in patched_nets:
            fail(f'{name} is not a net of {patched_path}')
        span, wiring = patched_nets[name]
        new = scratch[slice(*scratch_nets[name][1])]
        if name in branched:
            if not wiring:
                fail(f'{name} has no wiring to branch from')
            missing = covered(shapes(patched[slice(*wiring)]), shapes(new))
            if missing:
                fail(f'{name} lost old wiring: {"; ".join(missing[:5])}')
        if wiring:
            edits.append((wiring[0], wiring[1], new))
        else:
            head_end = patched.index(' ;\n', span[0], span[1])
            edits.append((head_end, head_end, new))

    for start, end, new in sorted(edits, reverse=True):
        patched = patched[:start] + new + patched[end:]
    open(out_path, 'w').write(patched)
    print(f'spliced {len(routed)} nets: {len(routed) - len(branched)} routed whole,'
          f' {len(branched)} kept their wiring and gained a branch')


if __name__ == '__main__':
    main()
