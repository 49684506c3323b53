source flow/common.tcl

# the timing view of one corner from the routed top
set corner $::env(VIEW_CORNER)
load_stage rob_top 5_eco [flow_sdc rob_top]
set ::clock_tree_built 1
read_sdc [flow_sdc rob_top]
# the scan ports keep their arcs in the view, for the top's shift mode
free_scan_enable
set_propagated_clock [all_clocks]
extract_for_timing
write_timing_model -library_name rob_top_$corner -cell_name rob_top $build/views/rob_top_$corner.lib

# the abstract, with every layer that the top uses blocked over its area, and the netlist and parasitics
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/rob_top.lef
  write_verilog $build/views/rob_top.v
  write_spef $build/views/rob_top.spef
}
