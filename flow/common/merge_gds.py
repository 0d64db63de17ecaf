# ----------------------------------------------------------------------------
# merge_gds.py - routed DEF streamed with the cells' layouts
# ----------------------------------------------------------------------------
# KLayout script: klayout -b -zz -r merge_gds.py -rd tech=LYT -rd lefs="..."
#   -rd def=DEF -rd top=NAME -rd cells="GDS ..." -rd empty=REGEX -rd out=GDS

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

# The cells come in with their LEF shapes, which the kit's GDS replaces.
# Vias keep the shapes that the reader made for them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# ============================================================================
# Cell layouts
# ============================================================================
for path in cells.split():
    layout.read(path)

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
            print(f"ERROR: {cell.name} has no layout in {cells}")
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
