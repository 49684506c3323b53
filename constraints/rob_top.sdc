source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set reg_period 10000
} else {
  set core_period 1111
  set reg_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
if {$mode eq "shift"} {
  # shift mode holds every flop in its scan path, opens the clock gates and takes the resets from the pins
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # functional and memory test modes keep scan and the gates' test enables off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# memory test select of the FIFO macros
# The FIFO march engine's active flop steers the multiplexers ahead of the FIFO macros' input
# flops. Func holds it at 0 (1 on its QN pin), so that the functional FIFO paths are timed
# alone. Bist leaves it free, since the march raises it at the edge that puts its first write
# on the access lines, so its own paths to those flops are one-cycle paths.
if {$mode eq "func"} {
  set_case_analysis 1 [get_pins {u_fifo_march.active_q*/QN}]
}

# ocv
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the FIFO macros have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# port budgets
set completion_inputs [get_ports {cpl*_valid cpl*_data*}]
set completion_outputs [get_ports cpl*_ready]
set egress_inputs [get_ports eg*_ready]
set egress_outputs [get_ports {eg*_valid eg*_data*}]
set register_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set register_outputs [get_ports {csr_ack csr_rdata*}]
# the last chain (31, or 35 in the 512-domain derivative) holds the reg_clk flops, every other
# chain core_clk flops
set reg_chain [expr {[llength [get_ports scan_in*]] - 1}]
set scan_inputs {}
set scan_outputs {}
for {set bit 0} {$bit < $reg_chain} {incr bit} {
  lappend scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend scan_outputs [get_ports "scan_out\[$bit\]"]
}
set reg_scan_input [get_ports "scan_in\[$reg_chain\]"]
set reg_scan_output [get_ports "scan_out\[$reg_chain\]"]
set resets [get_ports {core_rst_n reg_rst_n}]
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

if {$mode eq "shift"} {
  set_input_delay {*}$core_outside -max 4000 [concat $completion_inputs $egress_inputs $scan_inputs]
  set_input_delay {*}$core_outside -min 0 [concat $completion_inputs $egress_inputs $scan_inputs]
  set_output_delay {*}$core_outside -max 4000 [concat $completion_outputs $egress_outputs $scan_outputs]
  set_output_delay {*}$core_outside -min 0 [concat $completion_outputs $egress_outputs $scan_outputs]
  set_input_delay {*}$reg_outside -max 4000 [concat $register_inputs $reg_scan_input]
  set_input_delay {*}$reg_outside -min 0 [concat $register_inputs $reg_scan_input]
  set_output_delay {*}$reg_outside -max 4000 [concat $register_outputs $reg_scan_output]
  set_output_delay {*}$reg_outside -min 0 [concat $register_outputs $reg_scan_output]
} else {
  # clusters sit beside the west edge
  set_input_delay {*}$core_outside -max 500 $completion_inputs
  set_input_delay {*}$core_outside -min 0 $completion_inputs
  set_output_delay {*}$core_outside -max 500 $completion_outputs
  set_output_delay {*}$core_outside -min 0 $completion_outputs

  # transmitters sit at the far die edge, 65 % of the period away
  set_input_delay {*}$core_outside -max 722 $egress_inputs
  set_input_delay {*}$core_outside -min 0 $egress_inputs
  set_output_delay {*}$core_outside -max 722 $egress_outputs
  set_output_delay {*}$core_outside -min 0 $egress_outputs

  # register port, 40 % of reg_clk
  set_input_delay {*}$reg_outside -max 1600 $register_inputs
  set_input_delay {*}$reg_outside -min 0 $register_inputs
  set_output_delay {*}$reg_outside -max 1600 $register_outputs
  set_output_delay {*}$reg_outside -min 0 $register_outputs

  # scan pins carry only the last flop of each chain outside shift, at the completion budget
  set_input_delay {*}$core_outside -max 500 $scan_inputs
  set_input_delay {*}$core_outside -min 0 $scan_inputs
  set_output_delay {*}$core_outside -max 500 $scan_outputs
  set_output_delay {*}$core_outside -min 0 $scan_outputs
  set_input_delay {*}$reg_outside -max 500 $reg_scan_input
  set_input_delay {*}$reg_outside -min 0 $reg_scan_input
  set_output_delay {*}$reg_outside -max 500 $reg_scan_output
  set_output_delay {*}$reg_outside -min 0 $reg_scan_output
}

# asynchronous resets, in every mode
# Each reset pin is synchronised by two flops in its own domain. The bound keeps the pin's
# wire to the first stage within one period of that domain, and hold has no meaning there.
set_max_delay -ignore_clock_latency 1111 -from [get_ports core_rst_n]
# hold on an asynchronous pin
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n likewise, within one reg_clk period
set_max_delay -ignore_clock_latency 4000 -from [get_ports reg_rst_n]
# hold on an asynchronous pin
set_false_path -hold -from [get_ports reg_rst_n]

# register front end crossings, in every mode, since the two clocks stay asynchronous in shift
# The request and acknowledge levels and the core reset reach the other domain through the
# first stages of two-flop synchronisers. Each wire is bounded by one core_clk period, the
# shorter of the two, and has no hold relation.
set request_sync [get_pins {u_csr_front.u_request_sync.first_stage*/D}]
set reg_side_syncs [get_pins {u_csr_front.u_ack_sync.first_stage*/D u_csr_front.u_core_reset_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to $request_sync
# no hold relation into a synchroniser
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync
# acknowledge and core reset into reg_clk, one core_clk period
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to $reg_side_syncs
# no hold relation into a synchroniser
set_false_path -hold -from [get_clocks core_clk] -to $reg_side_syncs

# The request fields are held on reg_clk from the start of an access until its handshake
# returns to zero, and the core side reads them only after the synchronised request, at
# least two core_clk edges later. One core_clk period bounds their wires.
set request_fields [get_cells {u_csr_front.field_write* u_csr_front.field_addr* u_csr_front.field_wdata*}]
set_max_delay -ignore_clock_latency 1111 -from $request_fields -to [get_clocks core_clk]
# held fields have no hold relation to the reading clock
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# The read data are held on core_clk from the acknowledge until the next access, and the
# reg_clk side loads them only after the synchronised acknowledge. One core_clk period bounds them.
set read_hold [get_cells u_csr_front.read_data_hold*]
set_max_delay -ignore_clock_latency 1111 -from $read_hold -to [get_clocks reg_clk]
# held data have no hold relation to the reading clock
set_false_path -hold -from $read_hold -to [get_clocks reg_clk]
