source flow/common.tcl
load_stage rob_slice 2_1_global_place [flow_sdc rob_slice]

# spares for metal-only changes, then six chains on core_clk
set spare_radius 25
set spare_flops 1
source scripts/spares.tcl

set scan_plan {core_clk {0 1 2 3 4 5}}
source scripts/scan_stitch.tcl

# a buffer at every port, then electrical repair and setup repair on the legal placement. The
# margins leave room for the routed wires, since the routing stage does not repair.
buffer_ports -inputs -outputs
hold_port_buffers
estimate_parasitics -placement
repair_electrical -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_electrical -slew_margin 20 -cap_margin 20
detailed_placement
optimize_mirroring
check_placement
fix_spares

estimate_parasitics -placement
check_constrained
report_stage 2_place
check_electrical 2_place
save_stage 2_place
