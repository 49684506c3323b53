# Constraints of the 1 GHz grade of rob_slice (revision 0x02 at 1.000 ns). They are those of the
# 900 MHz part (constraints/rob_slice.sdc) with core_clk at 1000 ps.
source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
if {$mode eq "shift"} {
  # shift mode holds every flop in its scan path and opens every clock gate
  set_case_analysis 1 [get_ports scan_en]
} else {
  # functional and memory test modes keep the scan muxes and the clock gates' test enables off
  set_case_analysis 0 [get_ports scan_en]
}

# memory test select
# The march engine's active flop steers the multiplexers on the D side of every bank's input
# flops. Func holds it at 0 (1 on its QN pin, the only output), so that the functional bank
# paths are timed alone. Bist leaves it free: the march raises it at the edge that puts its
# first write on the access lines, so its own paths to every bank input flop are one-cycle
# paths, timed there beside the march and functional paths.
if {$mode eq "func"} {
  set_case_analysis 1 [get_pins {u_march.active_q*/QN}]
}

# ocv
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the banks have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# port electrical
# the timing views are written without a driver, because the top supplies its own
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# partition budgets
# Every slice input is driven by a top register placed beside the slice pins (crossbar skid,
# register bus and bist controller in the centre of the spine), and every output is captured
# by such a register. The top keeps 500 ps of each cycle for its clock-to-output, the wire
# across the spine and its setup. At 1000 ps the slice keeps the other 500 ps for one
# pin-to-register path, which also covers its own tree's insertion delay against the top's.
set data_inputs [get_ports {rst_n in_valid in_local* in_seq* in_desc* out_ready rb_req rb_write rb_addr* rb_wdata* mb_start}]
set data_outputs [get_ports {in_ready out_valid out_desc* rb_ack rb_rdata* mb_done mb_fail*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set outside [at_mean_arrival core_clk]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 [concat $data_inputs $scan_inputs]
  set_input_delay {*}$outside -min 0 [concat $data_inputs $scan_inputs]
  set_output_delay {*}$outside -max 4000 [concat $data_outputs $scan_outputs]
  set_output_delay {*}$outside -min 0 [concat $data_outputs $scan_outputs]
} else {
  set_input_delay {*}$outside -max 500 [concat $data_inputs $scan_inputs]
  set_input_delay {*}$outside -min 0 [concat $data_inputs $scan_inputs]
  set_output_delay {*}$outside -max 500 [concat $data_outputs $scan_outputs]
  set_output_delay {*}$outside -min 0 [concat $data_outputs $scan_outputs]
}
