source flow/common.tcl
source flow/rob_top/hold.tcl
load_stage rob_top 4_route [flow_sdc rob_top]
set ::clock_tree_built 1
read_sdc [flow_sdc rob_top]
free_scan_enable
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# One repair round on the routed design with extracted parasitics. Setup is repaired to 5.5 ps
# inside the port register window (50 ps at 1111 ps), since each release keeps the top's setup
# within 5 ps of the last one's (54.3 ps in release 1.1); with 5 ps the egress ready paths
# ended at 30.9 ps at sign-off on one candidate.
extract_for_timing
reference_on_parasitics rob_top
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin [expr {[port_window] - 5.5}]
hold_repair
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
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement $fillers
global_connect

extract_for_timing
report_stage 5_eco
check_port_window [expr {[port_window] - 5.5}]
check_electrical 5_eco
note_stage 5_eco "drc [count_violations $build/reports/eco_drc.rpt]"
save_stage 5_eco
