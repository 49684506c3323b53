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

# The technology's reader draws the DEF's placement blockages on 31/0, a layer that the kit's
# layer map lacks, so the stream leaves them out. A build may set placement_blockages to 1 to
# write them.
try:
    keep_blockages = placement_blockages == "1"
except NameError:
    keep_blockages = False
options.lefdef_config.produce_placement_blockages = keep_blockages
os.chdir(os.path.dirname(def_file))

errors = 0
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# The DEF's vias become cells named after the via alone, and a block's GDS read below holds
# cells of the same names: where a via of the same name has other shapes in the block (a via
# array generated for a wider strap), reading the block's GDS would add its shapes to the top's
# via cell and draw bends into the top's wires. The via cells of each design therefore carry
# the design's name.
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.name.startswith("VIA_"):
        cell.name = f"{top_name}_{cell.name}"


def shapes_of(source, cell):
    # every layer's merged shapes of one cell, with its subcells, keyed by layer and datatype
    result = {}
    for index in source.layer_indexes():
        info = source.get_info(index)
        region = pya.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            result[(info.layer, info.datatype)] = region.merged()
    return result


# cell abstracts from LEF give way to their layouts. A cell that is already drawn and comes
# again in a later GDS must have the same shapes there; one that differs is an error, since
# reading it would merge the two drawings.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(f"{top_name}_VIA_"):
        cell.clear()
for path in gds_files:
    incoming = pya.Layout()
    incoming.read(path)
    for cell in incoming.each_cell():
        if not layout.has_cell(cell.name):
            continue
        present = layout.cell(cell.name)
        if present.is_empty() or cell.is_empty():
            continue
        old_shapes = shapes_of(layout, present)
        new_shapes = shapes_of(incoming, cell)
        if set(old_shapes) != set(new_shapes) or any(
            not (old_shapes[key] ^ new_shapes[key]).is_empty() for key in old_shapes
        ):
            print(f"cell {cell.name} of {os.path.basename(path)} differs from the cell of that name already drawn")
            errors += 1
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

for cell in merged.each_cell():
    if cell.is_empty() and not (empty and empty.match(cell.name)):
        print(f"no layout for cell {cell.name}")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in merged.each_cell() if cell.name.startswith(f"{top_name}_VIA_"))
print(f"{top_name}: {merged.cells()} cells, {vias} via cells")
if vias == 0:
    print("no via cells: the DEF lost its vias")
    errors += 1

merged.write(out_file)
sys.exit(1 if errors else 0)
