source flow/common.tcl
load_stage rob_slice 2_place [flow_sdc rob_slice]

# one tree from the clock pin, buffered on M5 and above, with the macros on the register tree.
# Sign-off allows 60 ps at the clock pins at the typical corner. The aim of 40 ps at the slow
# corner leaves room for the routed leaf nets, which came out up to 84 ps at 60. A build with
# many clock gates may aim higher, which leaves fewer buffers behind the gates.
set clock_slew 40
if {[info exists ::env(FLOW_CLOCK_SLEW)]} {
  set clock_slew $::env(FLOW_CLOCK_SLEW)
}
set_max_transition $clock_slew -clock_path [all_clocks]
set macro_clocks [detach_macro_clocks]
set spare_clocks [detach_spare_clocks]
clock_tree_synthesis -root_buf [clock_cell BUFx12] -buf_list [list [clock_cell BUFx4] [clock_cell BUFx8] [clock_cell BUFx12]] \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 {*}$cts_options
attach_macro_clocks $macro_clocks
attach_spare_clocks $spare_clocks
# the 40 ps aim serves the tree builder alone, and the stage's checks judge the libraries' limits
set_max_transition 1000 -clock_path [all_clocks]
set_propagated_clock [all_clocks]

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc [flow_sdc rob_slice]
free_scan_enable
set_propagated_clock [all_clocks]

estimate_parasitics -placement
# macro clocks ahead of their input flops, so that the macros' hold is met by the tree
lead_macro_clocks 20
set setup_margin 10
if {[info exists ::env(FLOW_CLOCK_SETUP_MARGIN)]} {
  set setup_margin $::env(FLOW_CLOCK_SETUP_MARGIN)
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 10
repair_electrical -slew_margin 20 -cap_margin 20
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build/reports/3_clock.skew
report_stage 3_clock
check_electrical 3_clock
save_stage 3_clock
