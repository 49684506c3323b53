source flow/common.tcl
load_stage rob_slice 2_1_global_place [flow_sdc rob_slice]

# spares for metal-only changes, then a chain on core_clk for each scan pin (six in the
# released slice, seven in the 512-domain derivative's)
set spare_radius 25
set spare_flops 1
source scripts/spares.tcl

set scan_plan [list core_clk {}]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    dict lappend scan_plan core_clk [llength [dict get $scan_plan core_clk]]
  }
}
puts "slice chains: $scan_plan"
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
