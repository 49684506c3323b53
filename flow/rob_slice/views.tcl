source flow/common.tcl

# the timing view of one corner from the routed slice; the SDC leaves out its driver in a view
set corner $::env(VIEW_CORNER)
set ::timing_view 1
load_stage rob_slice 5_eco [flow_sdc rob_slice]
set ::clock_tree_built 1
read_sdc [flow_sdc rob_slice]
# the scan ports keep their arcs in the view, for the top's shift mode
free_scan_enable
set_propagated_clock [all_clocks]
extract_for_timing
write_timing_model -library_name rob_slice_$corner -cell_name rob_slice $build/views/rob_slice_$corner.lib

# the abstract, with every layer that the slice uses blocked over its area, and the netlist and parasitics
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/rob_slice.lef
  write_verilog $build/views/rob_slice.v
  write_spef $build/views/rob_slice.spef
}
