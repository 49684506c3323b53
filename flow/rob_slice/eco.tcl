source flow/common.tcl
load_stage rob_slice 4_route [flow_sdc rob_slice]
set ::clock_tree_built 1
read_sdc [flow_sdc rob_slice]
free_scan_enable
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6

# one repair round on the routed design with extracted parasitics
extract_for_timing
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
repair_electrical -slew_margin 10 -cap_margin 10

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
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
filler_placement $fillers
global_connect

extract_for_timing
report_stage 5_eco
check_electrical 5_eco

set read_hold_limit 20
source flow/rob_slice/read_hold.tcl
note_stage 5_eco "drc [count_violations $build/reports/eco_drc.rpt]"
save_stage 5_eco
