# ----------------------------------------------------------------------------
# merge_gds.py - routed top with its cells and partitions
# ----------------------------------------------------------------------------
# KLayout script: klayout -b -zz -r merge_gds.py -rd tech=LYT -rd lefs="..."
#   -rd def=DEF -rd top=NAME -rd cells="GDS ..." -rd blocks="NAME=GDS ..."
#   -rd empty=REGEX -rd out=GDS

import re
import sys

import pya

# ============================================================================
# DEF with its LEFs
# ============================================================================
# The LEF paths are given whole, because a technology file counts its own
# from the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {globals()['def']}")

# The cells come in with their LEF shapes, which their GDS replaces. Vias
# keep the shapes that the reader made for them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ============================================================================
# Cell layouts
# ============================================================================
for path in cells.split():
    layout.read(path)


# ============================================================================
# Hardened blocks
# ============================================================================
# A block's GDS holds the same kit cells and vias of the same names. Only
# the block's own shapes are copied, and its instances are bound to the
# cells of those names that are here already; cells that are new here, such
# as its macros' empty cells, are copied whole.
def layer_index(target, source, index):
    info = source.get_info(index)
    found = target.find_layer(info)
    return found if found is not None else target.insert_layer(info)


def same_cell(target, target_cell, source, source_cell):
    """A cell of the same name counts as the same when its shapes match."""
    mine, theirs = pya.Region(), pya.Region()
    for index in source.layer_indexes():
        other = target.find_layer(source.get_info(index))
        theirs += pya.Region(source_cell.begin_shapes_rec(index))
        if other is not None:
            mine += pya.Region(target_cell.begin_shapes_rec(other))
    return (mine ^ theirs).is_empty()


def copy_block(target, source, name):
    cell = target.cell(name)
    if cell is None:
        sys.exit(f"no cell {name} in the top's layout")
    if not cell.is_empty():
        sys.exit(f"cell {name} holds shapes already")
    block = source.cell(name)
    if block is None:
        sys.exit(f"no cell {name} in its GDS")

    mapped = {}
    for child_index in block.called_cells():
        child = source.cell(child_index)
        here = target.cell(child.name)
        if here is None:
            here = target.create_cell(child.name)
            here.copy_tree(child)
        elif not same_cell(target, here, source, child):
            sys.exit(f"{name}: cell {child.name} differs from the one of that name here")
        mapped[child_index] = here.cell_index()

    for index in source.layer_indexes():
        cell.shapes(layer_index(target, source, index)).insert(block.shapes(index))
    for instance in block.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapped[instance.cell_index]
        cell.insert(array)
    return len(mapped)


for entry in blocks.split():
    name, path = entry.split("=", 1)
    source = pya.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        sys.exit(f"{path}: database unit {source.dbu} against {layout.dbu}")
    print(f"block {name}: {copy_block(layout, source, name)} cells bound from {path}")

# ============================================================================
# Checks and output
# ============================================================================
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(top_cell)

# Every cell but the black boxes must have a layout now.
allowed = re.compile(empty) if empty else None
faults = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"black box without layout: {cell.name}")
        else:
            print(f"ERROR: {cell.name} has no layout")
            faults += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: {cell.name} is placed nowhere")
        faults += 1
if faults:
    sys.exit(f"{faults} faults, no GDS written")

# Without timestamps the file's content follows the layout alone, so a
# rebuild of the same layout gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out, options)
print(f"wrote {out}")
