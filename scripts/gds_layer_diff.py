# ----------------------------------------------------------------------------
# gds_layer_diff.py - masks that differ between two layouts
# ----------------------------------------------------------------------------
# klayout -b -zz -r scripts/gds_layer_diff.py -rd a=OLD.gds -rd b=NEW.gds
#   -rd top=CELL -rd tech=TECH.lyt -rd out=REPORT.txt [-rd kept="M1 M6"]
#   [-rd plant=LAYER]
#
# Each layer of either file is merged over the whole hierarchy of the top
# cell and the two are compared by XOR. A layer differs when the XOR leaves
# any area. Layer names come from the technology's layer map. The check
# fails when a kept layer differs or is in neither file. plant draws a
# 1 um square of that layer into the new layout, to see the check fail.

import re
import sys

import klayout.db as db

for name in ('a', 'b', 'top', 'tech', 'out'):
    if name not in globals():
        sys.exit(f'gds_layer_diff: -rd {name}=... is missing')

# layer names from the map of the technology file
names = {}
map_text = open(tech).read()
for match in re.finditer(r"'([\w.]+) : (\d+)/(\d+)'", map_text):
    names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
if not names:
    sys.exit(f'gds_layer_diff: no layer map in {tech}')

layouts = []
for path in (a, b):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f'gds_layer_diff: no cell {top} in {path}')
    layouts.append((layout, cell))

kept_names = globals().get('kept', '').split()
numbers = {value: key for key, value in names.items()}
for name in kept_names + ([plant] if 'plant' in globals() else []):
    if name not in numbers:
        sys.exit(f'gds_layer_diff: {name} is not in the layer map of {tech}')
if 'plant' in globals():
    layout, cell = layouts[1]
    box = db.Box(0, 0, int(1 / layout.dbu), int(1 / layout.dbu))
    cell.shapes(layout.layer(*numbers[plant])).insert(box.moved(cell.bbox().center() - box.center()))

pairs = set()
for layout, cell in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs.add((info.layer, info.datatype))

store = db.DeepShapeStore()
rows = []
for pair in sorted(pairs):
    regions = []
    for layout, cell in layouts:
        index = layout.find_layer(db.LayerInfo(*pair))
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(cell.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0][0].dbu ** 2
    rows.append((names.get(pair, '-'), f'{pair[0]}/{pair[1]}', regions[0].count(), regions[1].count(), area))

with open(out, 'w') as report:
    report.write(f'# {a}\n# {b}\n')
    report.write(f'{"layer":<10} {"gds":<8} {"shapes a":>10} {"shapes b":>10} {"xor um2":>12}  verdict\n')
    for name, pair, count_a, count_b, area in rows:
        report.write(f'{name:<10} {pair:<8} {count_a:>10} {count_b:>10} {area:>12.6f}  '
                     f'{"differs" if area > 0 else "same"}\n')
    differ = [row[0] if row[0] != '-' else row[1] for row in rows if row[4] > 0]
    report.write(f'\nmasks that differ: {" ".join(differ) if differ else "none"}\n')
    present = {row[0] for row in rows if row[2] + row[3] > 0}
    absent = [name for name in kept_names if name not in present]
    changed = [name for name in kept_names if name in differ]
    if absent or changed:
        report.write(f'MASKS FAIL: kept layers {" ".join(changed) or "-"} differ, {" ".join(absent) or "-"} absent\n')
    elif kept_names:
        report.write(f'MASKS PASS: {" ".join(kept_names)} unchanged\n')
print(open(out).read())
if absent or changed:
    sys.exit(1)
