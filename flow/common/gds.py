# GDS of a routed block

# Run by KLayout with -rd: routed, out, top, lefs, cells, allow_empty, tech,
# and macros, the GDS files of the level's hardened blocks (may be empty).
import re
import sys

import pya

# Read the routed DEF with the LEF views
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(routed, options)
top_cell = layout.cell(top)
print(f"gds: read {routed}, top cell {top}")

# Drop the LEF views of the cells, keeping the vias, and read their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)
    print(f"gds: read {path}")

# Copy the top cell and what it holds into a clean layout
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)

# Fill each hardened block's cell from its own GDS
# Cells of the same name, the kit's cells and vias, are overwritten with the
# block's copies, which come from the same kit, so that no shape is doubled.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in macros.split():
    result.read(path, block_options)
    print(f"gds: read {path} into its block's cell")

# Every cell needs a layout, but for the macros that have none
empty = re.compile(allow_empty) if allow_empty else None
missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and not (empty and empty.fullmatch(cell.name))]
allowed = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in missing]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
for name in allowed:
    print(f"gds: {name} has no layout and stays empty")
for name in missing:
    print(f"gds: ERROR {name} has no layout")
for name in orphans:
    print(f"gds: ERROR {name} is placed nowhere")
if missing or orphans:
    sys.exit(1)

# Write without time stamps, so that the same inputs give the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"gds: wrote {out}, {sum(1 for _ in result.each_cell())} cells")
