source flow/common.tcl
load_stage rob_slice 3_clock constraints/rob_slice.sdc
set ::clock_tree_built 1
read_sdc constraints/rob_slice.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M6 -clock M4-M6
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build/reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R}
global_connect
check_placement

report_stage 4_route
save_stage 4_route
