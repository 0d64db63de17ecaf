# ----------------------------------------------------------------------------
# check_handoff_gds.py - blocks and placeholders in a merged GDS
# ----------------------------------------------------------------------------
# KLayout script: klayout -b -zz -r check_handoff_gds.py -rd gds=GDS
#   -rd top=NAME -rd blocks="NAME=COUNT=GDS ..." -rd placeholders="NAME=COUNT ..."
#   [-rd plant=NAME]
# plant removes the instances of one cell before the checks, as a planted
# fault.

import sys

import pya

faults = []


def fail(text):
    print(f"ERROR: {text}")
    faults.append(text)


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            counts[str(layout.get_info(index))] = size
    return counts


def placements(layout, parent, cell):
    return [instance for instance in parent.each_inst() if instance.cell_index == cell.cell_index()]


try:
    layout = pya.Layout()
    layout.read(gds)
except Exception as error:
    print(f"GDS FAIL: {gds} can't be read ({error})")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
top_cell = layout.cell(top)
if tops != [top]:
    fail(f"top cells {tops}, expected {top} alone")
if top_cell is None:
    print(f"GDS FAIL: no cell {top} in {gds}")
    sys.exit(1)

planted = globals().get("plant", "")
if planted:
    victim = layout.cell(planted)
    for instance in placements(layout, top_cell, victim) if victim else []:
        instance.delete()
    print(f"planted fault: every instance of {planted} removed")

# ============================================================================
# Hardened blocks
# ============================================================================
# Each must be placed as often as the netlist has it, and hold the same
# shapes and cells as its own GDS.
for entry in blocks.split():
    name, count, path = entry.split("=", 2)
    cell = layout.cell(name)
    if cell is None:
        fail(f"no cell {name}")
        continue
    placed = len(placements(layout, top_cell, cell))
    if placed != int(count):
        fail(f"{name} placed {placed} times, expected {count}")
    if cell.is_empty():
        fail(f"{name} is empty")
        continue

    source = pya.Layout()
    try:
        source.read(path)
    except Exception as error:
        fail(f"{path} can't be read ({error})")
        continue
    reference = source.cell(name)
    if reference is None:
        fail(f"no cell {name} in {path}")
        continue
    mine, theirs = own_shapes(layout, cell), own_shapes(source, reference)
    if mine != theirs:
        layers = sorted(set(mine) ^ set(theirs) | {key for key in mine if mine.get(key) != theirs.get(key)})
        fail(f"{name} differs from {path} on layers {', '.join(layers)}")
    children = sorted(layout.cell(index).name for index in cell.each_child_cell())
    expected = sorted(source.cell(index).name for index in reference.each_child_cell())
    if children != expected:
        fail(f"{name} calls {len(children)} cells, its GDS {len(expected)}")
    print(f"block        {name:20s} placed {placed}, {sum(mine.values())} own shapes, "
          f"{len(children)} cells, against {sum(theirs.values())} and {len(expected)} in {path}")

# ============================================================================
# Placeholders
# ============================================================================
# An empty cell of the macro's name, for its own layout to replace
for entry in placeholders.split():
    name, count = entry.split("=", 1)
    cell = layout.cell(name)
    if cell is None:
        fail(f"no placeholder cell {name}")
        continue
    found = placements(layout, top_cell, cell)
    if len(found) != int(count):
        fail(f"{name} placed {len(found)} times, expected {count}")
    if not cell.is_empty():
        fail(f"placeholder {name} holds shapes or cells")
    for instance in found:
        origin = instance.dcplx_trans
        print(f"placeholder  {name:20s} empty, at {origin.disp.x:.3f} {origin.disp.y:.3f} um, "
              f"rotation {origin.angle:.0f}, mirrored {origin.is_mirror()}")

# ============================================================================
# Black boxes inside the blocks
# ============================================================================
named = {entry.split("=", 1)[0] for entry in placeholders.split()}
for cell in layout.each_cell():
    if cell.is_empty() and cell.name not in named and cell.parent_cells():
        print(f"black box    {cell.name:20s} empty")

if faults:
    print(f"GDS FAIL: {len(faults)} faults in {gds}")
    sys.exit(1)
print(f"GDS PASS: {gds}")
