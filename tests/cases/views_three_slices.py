import pya

# the top's layout with the unturned slice (u_slice2, placed N) taken out
layout = pya.Layout()
layout.read(source)
top = layout.cell("rob_top")
slice_index = layout.cell("rob_slice").cell_index()
unturned = []
for instance in top.each_inst():
    if instance.cell_index == slice_index and instance.trans.rot == 0 and not instance.trans.is_mirror():
        unturned.append(instance)
if len(unturned) != 1:
    raise RuntimeError(f"{len(unturned)} unturned slices in {source}, not one")
unturned[0].delete()
layout.write(output)
print(f"views_three_slices: {output} holds three slices")
