source flow/common.tcl
load_stage rob_top 1_floorplan constraints/rob_top.sdc

global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1
save_stage 2_1_global_place

# the top's own chains, after those of the slices on bits 23 to 0
set scan_plan {core_clk {24 25 26 27 28 29 30} reg_clk {31}}
source scripts/scan_stitch.tcl

# a buffer at every port, then electrical repair and setup repair on the legal placement. The
# margins leave room for the routed wires, since the routing stage does not repair.
buffer_ports -inputs -outputs
hold_port_buffers
# The FIFO march select, which the functional mode holds constant, fanned out to 177 pins from
# one inverter that placement's estimate passed and routing took to 0.50 ns. A fanout bound for
# the layout alone gives such nets a tree here, since the routing stage does not repair.
set_max_fanout 40 [current_design]
estimate_parasitics -placement
repair_electrical -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_electrical -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
# The reset pins have no input delay, only the bound of set_max_delay, which check_setup does not count.
check_constrained {core_rst_n reg_rst_n *_sync.first_stage*/D *_sync.u_sync.first_stage*/D}
report_stage 2_place
check_electrical 2_place
save_stage 2_place
