# Slew at every clock pin of the slice's registers and clock gates, and at the gates' outputs,
# from its final netlist and parasitics in one mode at one corner; the sign-off's limit on
# register clock pins holds at the typical corner
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set views $::env(SLEW_VIEWS)
set limit $::env(SLEW_LIMIT)

foreach file [concat $::env(SLEW_LIBS) $views/rob_slice.v $views/rob_slice.spef $::env(SLEW_SDC)] {
  if {![file readable $file]} {
    puts "clock slew error: missing input $file"
    exit 1
  }
}
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $views/rob_slice.v
link_design rob_slice
read_spef $views/rob_slice.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

set faults 0
proc worst_slew {label pins} {
  global faults mode corner
  if {![llength $pins]} {
    puts "clock slew error: no $label"
    incr faults
    return 0.0
  }
  set worst 0.0
  set name ""
  foreach pin $pins {
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {![string is double -strict $value]} {
        puts "clock slew error: [get_full_name $pin] has no $property"
        incr faults
        continue
      }
      if {$value > $worst} {
        set worst $value
        set name [get_full_name $pin]
      }
    }
  }
  puts [format "slew %-5s %-5s %-22s pins %5d worst %6.1f ps  %s" $mode $corner $label [llength $pins] $worst $name]
  return $worst
}

set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set gate_clocks {}
set gate_outputs {}
foreach gate $gates {
  set output [get_pins -quiet [get_full_name $gate]/GCLK]
  set net [get_nets -quiet -of_objects $output]
  # a spare gate drives nothing and is left out
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend gate_clocks [get_pins [get_full_name $gate]/CLK]
    lappend gate_outputs $output
  }
}
# the memories' clock pins are listed apart, since their limit is their own view's
set flops {}
set memories {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend memories $pin
  } else {
    lappend flops $pin
  }
}
set worst [worst_slew "flop clock pins" $flops]
set worst_gate [worst_slew "gate clock pins" $gate_clocks]
worst_slew "gate outputs" $gate_outputs
worst_slew "memory clock pins" $memories

if {$corner eq "tt" && max($worst, $worst_gate) > $limit} {
  puts [format "clock slew: %.1f ps at the flops and gates over %.1f ps" [expr {max($worst, $worst_gate)}] $limit]
  incr faults
}
if {$faults} {
  puts "CLOCK SLEW FAIL $mode $corner ($faults)"
  exit 1
} else {
  puts "CLOCK SLEW PASS $mode $corner"
}
