# ==========================================================================
# top_gds.py
# Top GDS from its DEF, cell and partition layouts
# ==========================================================================

import os
import re
import sys

import pya

# Run as: klayout -zz -r top_gds.py -rd design_name=NAME -rd in_def=FILE
#   -rd in_files="GDS ..." -rd tech_file=FILE -rd out_file=FILE
# Cells whose names match GDS_ALLOW_EMPTY may stay empty.

technology = pya.Technology()
technology.load(tech_file)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
top_index = layout.cell(design_name).cell_index()

# Every cell but the top and the DEF's vias comes from a GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# The partition's GDS holds its own copies of the kit's cells. Each later
# file replaces a cell of the same name instead of adding to it, so every
# cell is drawn once.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in in_files.split():
    print(f"[INFO] reading {name}")
    layout.read(name, options)

# Only the top's tree goes out
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

errors = 0
allowed = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
for cell in result.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"[WARNING] cell {cell.name} is empty, as GDS_ALLOW_EMPTY allows")
        else:
            print(f"[ERROR] cell {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

result.write(out_file)
print(f"[INFO] wrote {out_file} with {result.cells()} cells")
sys.exit(1 if errors else 0)
