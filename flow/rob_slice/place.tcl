source flow/common.tcl
load_stage rob_slice 2_1_global_place constraints/rob_slice.sdc

# electrical repair, then setup repair on the legal placement
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
check_constrained
report_stage 2_place
save_stage 2_place
