# =============================================================================
# stream.py  GDS of a routed DEF merged with the cell layouts
# =============================================================================

# Run by KLayout in batch mode, with these variables given by -rd:
#   design, def_file, tech_file, lef_files, gds_files, block_files,
#   allow_empty, out_file

import os
import re
import sys

import pya

# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------

# The technology file names its LEFs relative to the DEF's folder, and a DEF
# read from elsewhere loses its vias with only a warning. The LEFs are
# therefore given here by absolute path.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print(f"[ERROR] {def_file} has no cell {design}")
    sys.exit(1)

# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------

# Each cell instance from the DEF is emptied of its LEF view, and the cell
# libraries fill it by name. Vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# -----------------------------------------------------------------------------
# Hardened blocks
# -----------------------------------------------------------------------------

# A block's own GDS fills its cell. Its via cells take the block's name as a
# prefix, because the top's DEF makes via cells of the same names whose
# shapes may differ, and reading would add both into one cell. Its library
# cells are emptied first, since the top already holds their layouts.
library_cells = {cell.name for cell in layout.each_cell()
                 if not cell.is_empty() and not cell.name.startswith("VIA")}
empty_allowed = re.compile(allow_empty) if allow_empty else None
for gds in block_files.split():
    block = pya.Layout()
    block.read(gds)
    block_top = block.top_cell()
    if layout.cell(block_top.name) is None:
        print(f"[ERROR] {gds} holds {block_top.name}, which {design} does not place")
        sys.exit(1)
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name in library_cells or (empty_allowed and empty_allowed.fullmatch(cell.name)):
            cell.clear()
        else:
            block.rename_cell(cell.cell_index(), f"{block_top.name}_{cell.name}")
    merged = os.path.join(os.path.dirname(out_file), f"{block_top.name}_merge.gds")
    block.write(merged)
    layout.read(merged)
    os.remove(merged)
    print(f"[INFO] {block_top.name} taken from {gds}")

# Only the design's own tree is written, without the unused library cells.
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# A cell without a layout is an error, except the black-box macros.
errors = 0
for cell in final.each_cell():
    if cell.cell_index() == final_top.cell_index() or not cell.is_empty():
        continue
    if empty_allowed and empty_allowed.fullmatch(cell.name):
        print(f"[INFO] {cell.name} has no layout and stays a black box")
    else:
        print(f"[ERROR] {cell.name} has no layout")
        errors += 1
for cell in final.each_cell():
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"[ERROR] {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(1)

# Without time stamps, the same database always streams to the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(out_file, save_options)
print(f"[INFO] wrote {out_file}, {sum(1 for _ in final.each_cell())} cells")
