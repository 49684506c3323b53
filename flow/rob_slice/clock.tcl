source flow/common.tcl
load_stage rob_slice 2_place constraints/rob_slice.sdc

# one tree from the clock pin, buffered on M5 and above
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/rob_slice.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

report_stage 3_clock
save_stage 3_clock
