source flow/common.tcl
load_stage rob_slice 1_floorplan [flow_sdc rob_slice]

global_placement -timing_driven -routability_driven -density 0.68 -pad_left 1 -pad_right 1

estimate_parasitics -placement
check_constrained
report_stage 2_1_global_place
save_stage 2_1_global_place
