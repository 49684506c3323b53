# Writes one bad stream for the layer comparison from a slice's good stream (or its reference
# with the placement blockages), with the fault named: see cases.txt beside this file.
# usage: klayout -zz -r tests/cases/gds_layers/bad_gds.py -rd fault=FAULT -rd stream=GOOD.gds
#   -rd reference=BLOCKAGES.gds -rd output=BAD.gds
import shutil
import sys

import pya


def placements(layout):
    count = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            count[child] = count.get(child, 0) + count.get(index, 0) * instance.size()
    return count


layout = pya.Layout()
if fault == "missing":
    sys.exit(0)
if fault == "truncated":
    with open(stream, "rb") as source, open(output, "wb") as target:
        target.write(source.read(4096))
    sys.exit(0)
if fault in ("blockages_kept", "bare_reference"):
    shutil.copyfile(reference if fault == "blockages_kept" else stream, output)
    sys.exit(0)

layout.read(stream)
top = layout.top_cell()
box = top.bbox()
m1 = layout.layer(19, 0)
m2 = layout.layer(20, 0)

if fault == "extra_shape":
    top.shapes(m2).insert(pya.Box(box.left, box.bottom, box.left + 72, box.bottom + 400))
elif fault == "moved_shape":
    # An M1 shape away from the cell's edges of the library cell placed most often, 54 nm to the
    # east. A rail shape is not taken, because the neighbours' rails would hide the move.
    count = placements(layout)

    def inner_shapes(cell):
        return [shape for shape in cell.shapes(m1).each(pya.Shapes.SPolygons | pya.Shapes.SBoxes)
                if shape.bbox().left > cell.bbox().left and shape.bbox().right < cell.bbox().right]

    cells = [layout.cell(index) for index in count if "_ASAP7_" in layout.cell(index).name]
    cell = max((cell for cell in cells if inner_shapes(cell)), key=lambda cell: count[cell.cell_index()])
    inner_shapes(cell)[0].transform(pya.Trans(216, 0))
    print(f"moved one M1 shape of {cell.name}, placed {count[cell.cell_index()]} times")
elif fault == "renamed_text":
    count = placements(layout)
    cell = max((layout.cell(index) for index in count if "_ASAP7_" in layout.cell(index).name
                and not layout.cell(index).shapes(layout.layer(19, 251)).is_empty()), key=lambda cell: count[cell.cell_index()])
    text = next(iter(cell.shapes(layout.layer(19, 251)).each(pya.Shapes.STexts)))
    text.text_string = text.text_string + "_case"
    print(f"renamed text {text.text_string} of {cell.name}, placed {count[cell.cell_index()]} times")
elif fault == "new_cell":
    cell = layout.create_cell("gds_case_cell")
    cell.shapes(m2).insert(pya.Box(0, 0, 72, 400))
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(box.left, box.bottom)))
elif fault == "two_tops":
    layout.create_cell("gds_case_top").shapes(m2).insert(pya.Box(0, 0, 72, 400))
elif fault == "renamed_top":
    top.name = "rob_case"
else:
    raise SystemExit(f"unknown fault {fault}")
layout.write(output)
