source flow/common.tcl

# the timing view of one corner; the SDC leaves out its driver in a view
set corner $::env(VIEW_CORNER)
set ::timing_view 1
load_stage rob_slice 2_place constraints/rob_slice.sdc
estimate_parasitics -placement
write_timing_model -library_name rob_slice_$corner -cell_name rob_slice $build/views/rob_slice_$corner.lib

# the abstract, with every layer that the slice uses blocked over its area
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/rob_slice.lef
}
