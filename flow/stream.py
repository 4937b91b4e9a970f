import re
import sys

import pya

# TECHNOLOGY
# The platform's layer map is used as it stands. Its LEF paths are relative to the DEF's folder, so the LEF
# files are named here in full.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = True

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in {def_file}")

# CELL LAYOUTS
# Cells read from the LEF are emptied and then filled from the kit's GDS. Vias stay as the DEF drew them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# The memories are abstracts without a layout, so they stay empty cells. Any other empty cell is an error.
empty_allowed = re.compile(allow_empty)
errors = 0
for cell in streamed.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty() and not empty_allowed.fullmatch(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors")

streamed.write(out_file)
print(f"stream: wrote {out_file}")
