# Writes the bad input of the GDS merge's duplicate-cell check: a copy of one cell library's
# GDS in which INVx1_ASAP7_75t_R carries one extra M1 box. Given after the real library, the
# merge must report that the cell differs from the one already drawn and exit 1.
# usage: klayout -zz -r tests/cases/merge_bad_cell.py -rd source=LIB.gds -rd output=BAD.gds
import pya

layout = pya.Layout()
layout.read(source)
cell = layout.cell("INVx1_ASAP7_75t_R")
cell.shapes(layout.layer(19, 0)).insert(pya.DBox(0.0, 0.0, 0.018, 0.5))
layout.write(output)
