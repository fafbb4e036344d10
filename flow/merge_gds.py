import os

import pya

# Run as: klayout -zz -r flow/merge_gds.py -rd design=... -rd top=... -rd lefs="..." -rd cells="..." [-rd blocks="..."] -rd tech=... -rd out=...

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder, so they are made absolute here.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
# The layer map is named relative to the technology file, which the reader would look for beside the DEF.
config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), config.map_file)
config.read_lef_with_def = False
# Cells and macros come in as empty cells of their names, and their own GDS fills them below.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"merge_gds: {design} holds no cell {top}")

# CELL LAYOUTS
for path in cells.split():
    layout.read(path)

# BLOCK LAYOUTS
# A hardened block's GDS holds its own copies of the kit's cells and of the vias, whose names give their
# sizes. Where such a name is taken already the block's copy is skipped, so that only the block's empty
# cell is filled and the memories keep their kit names for LVS.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in globals().get("blocks", "").split():
    layout.read(path, block_options)

missing = sorted(layout.cell(index).name for index in top_cell.called_cells() if layout.cell(index).is_ghost_cell())
if missing:
    raise SystemExit(f"merge_gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# Only the design's own tree is written, not the rest of the libraries.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
layout.write(out, save)
print(f"merge_gds: wrote {out} with {len(list(top_cell.called_cells()))} cells under {top}")
