source flow/common.tcl
load_stage rob_slice 1_floorplan [flow_sdc rob_slice]

# one site each side of a cell by default; FLOW_PLACE_PADDING (left, right) gives a build its own
set padding {1 1}
if {[info exists ::env(FLOW_PLACE_PADDING)]} {
  set padding $::env(FLOW_PLACE_PADDING)
}
global_placement -timing_driven -routability_driven -density 0.68 \
  -pad_left [lindex $padding 0] -pad_right [lindex $padding 1]

estimate_parasitics -placement
check_constrained
report_stage 2_1_global_place
save_stage 2_1_global_place
