set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set slice $::env(FLAT_SLICE)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $top/rob_top.v
read_verilog $slice/rob_slice.v
link_design rob_top

# parasitics of the top, and of each slice under its instance
read_spef $top/rob_top.spef
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $instance $slice/rob_slice.spef
}

# The top's constraints end early in shift mode with a return, which the timer's own reader
# refuses at the top level, so they are sourced inside a procedure.
proc read_constraints {file} {
  source $file
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_constraints $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints set the memory test select of the FIFO engine only. Each slice's
# engine gets the value that the slice's own constraints give it in the same mode: held in
# func, free in bist.
set selects {}
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  set select [get_pins -quiet $instance/u_march.active_q*/QN]
  if {$mode eq "func"} {
    set_case_analysis 1 $select
  }
  lappend selects $select
}
lappend selects [get_pins -quiet u_fifo_march.active_q*/QN]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
puts [format "flat %s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $mode $corner $setup $setup_tns $hold $hold_tns]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -violators
if {$setup < 0 || $hold < 0} {
  puts "FLAT FAIL $mode $corner"
  exit 1
}
puts "FLAT PASS $mode $corner"
