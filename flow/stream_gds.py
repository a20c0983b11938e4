# GDS of a routed block

# KLayout batch script, given by -rd: tech (.lyt), lefs, design (the DEF), cells (GDS files of the kit's
# cells), empty (cell names that may have no layout), top and out.
import re
import sys

import pya

lefs = lefs.split()
cells = cells.split()
allowed_empty = empty.split()

# Read the routed design with the kit's layer map
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
# Cells come only from their GDS, so the LEF views draw nothing.
config.macro_resolution_mode = 2
options.lefdef_config = config
layout = pya.Layout()
layout.read(design, options)
print(f"read {len(list(layout.each_cell()))} cells from the routed design")

# Fill the cells from the kit's GDS, and blocks from their own
# A block's GDS holds the kit's cells again: reading it over them replaces their shapes instead of
# adding a second copy.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells:
    layout.read(path, merge)
    print(f"merged {path}")

# Keep only the design's own tree
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.delete_cell_rec(cell.cell_index())

# Refuse a used cell that has no layout
missing = []
for cell in layout.top_cell().each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and not any(re.fullmatch(pattern, child.name) for pattern in allowed_empty):
        missing.append(child.name)
if missing:
    print("no layout for: " + " ".join(sorted(missing)))
    sys.exit(1)

# Leave the dates out, so that the same layout always gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"wrote {out}")
