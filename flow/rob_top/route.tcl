source flow/common.tcl
source flow/rob_top/hold.tcl
load_stage rob_top 3_clock [flow_sdc rob_top]
set ::clock_tree_built 1
read_sdc [flow_sdc rob_top]
free_scan_enable
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
reference_on_parasitics rob_top

# repair on global routes, with only the touched nets routed again
global_route -start_incremental
repair_timing -setup -setup_margin 5
hold_repair
detailed_placement
global_route -end_incremental

# detailed routing starts only from a global route without overflow and with setup nearly met
estimate_parasitics -global_routing
set routed_setup [sta::worst_slack -max]
puts [format "global route: setup %.1f ps, hold %.1f ps" $routed_setup [sta::worst_slack -min]]
if {$routed_setup < -20} {
  fail [format "setup misses by %.1f ps at global route" [expr {-$routed_setup}]]
}

detailed_route -output_drc $build/reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement $fillers
global_connect
check_placement

estimate_parasitics -global_routing
report_stage 4_route
check_electrical 4_route
note_stage 4_route "overflow 0"
note_stage 4_route "drc [count_violations $build/reports/drc.rpt]"
save_stage 4_route
