source flow/common.tcl
source flow/rob_top/hold.tcl
load_stage rob_top 2_place [flow_sdc rob_top]

# one tree from the clock pin, buffered on M5 and above, with the macros on the register tree.
# Sign-off allows 60 ps at the clock pins at the typical corner. The aim of 40 ps at the slow
# corner leaves room for the routed leaf nets, which came out up to 84 ps at 60.
set_max_transition 40 -clock_path [all_clocks]
set macro_clocks [detach_macro_clocks]
clock_tree_synthesis -root_buf [clock_cell BUFx12] -buf_list [list [clock_cell BUFx4] [clock_cell BUFx8] [clock_cell BUFx12]] \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 {*}$cts_options
attach_macro_clocks $macro_clocks
# the 40 ps aim serves the tree builder alone, and the stage's checks judge the libraries' limits
set_max_transition 1000 -clock_path [all_clocks]
set_propagated_clock [all_clocks]

# cluster port registers ahead of the mean arrival
lead_port_registers

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc [flow_sdc rob_top]
free_scan_enable
set_propagated_clock [all_clocks]

estimate_parasitics -placement
# FIFO macro clocks ahead of their input flops
lead_fifo_clocks 20
repair_timing -setup -setup_margin 10
hold_repair
repair_electrical -slew_margin 20 -cap_margin 20
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build/reports/3_clock.skew
report_stage 3_clock
check_electrical 3_clock
save_stage 3_clock
