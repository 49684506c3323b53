source flow/common.tcl
load_stage rob_top 1_floorplan constraints/rob_top.sdc

global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1
save_stage 2_1_global_place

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
# The slices' scan outputs are tied low until the chains are stitched, so their views carry no
# arc to the top's scan_out pins. The reset pins have no input delay, only the bound of
# set_max_delay, which check_setup does not count.
check_constrained {scan_out* core_rst_n reg_rst_n *_sync.first_stage*/D *_sync.u_sync.first_stage*/D}
report_stage 2_place
save_stage 2_place
