import os
import re
import sys

import pya

# arguments, from klayout -rd
top_name = design
def_file = os.path.abspath(def_path)
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in cells.split()]
tech_file = os.path.abspath(tech)
out_file = os.path.abspath(output)
empty = re.compile(allow_empty) if allow_empty else None

# The technology's LEF paths are relative, and KLayout resolves them from the DEF's folder,
# where they would miss and the vias drop out with a warning only. Absolute paths are given
# instead, and the DEF is read from its own folder.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
os.chdir(os.path.dirname(def_file))

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# cell abstracts from LEF give way to their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not (empty and empty.match(cell.name)):
        print(f"no layout for cell {cell.name}")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
print(f"{top_name}: {merged.cells()} cells, {vias} via cells")
if vias == 0:
    print("no via cells: the DEF lost its vias")
    errors += 1

merged.write(out_file)
sys.exit(1 if errors else 0)
