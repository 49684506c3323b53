source flow/common.tcl
load_stage rob_top 4_route constraints/rob_top.sdc
set ::clock_tree_built 1
read_sdc constraints/rob_top.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# one repair round on the routed design with extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 10

# only new and resized cells move
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R}
global_connect

report_stage 5_eco
save_stage 5_eco
