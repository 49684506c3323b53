set corner $::env(CLOCK_CORNER)
set top $::env(CLOCK_TOP)
set slice $::env(CLOCK_SLICE)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_verilog $top/rob_top.v
read_verilog $slice/rob_slice.v
link_design rob_top

# parasitics of the top, and of each slice under its instance
read_spef $top/rob_top.spef
foreach instance $slices {
  read_spef -path $instance $slice/rob_slice.spef
}

# The top's constraints end early in some modes with a return, which the timer refuses
# at the top level, so they are sourced inside a procedure.
proc read_constraints {file} {
  source $file
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_constraints $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Insertion delay is reported without the OCV derates of the constraints, so that it
# is the tree's own delay at this corner.
unset_timing_derate

# Late rising arrival at every core_clk register clock pin, by group. The clock is
# created without a waveform, so its rising edge is at 0 and the arrival is the latency.
set groups [dict create]
foreach pin [all_registers -clock_pins -edge_triggered -clock core_clk] {
  set name [get_full_name $pin]
  set group top
  foreach instance $slices {
    if {[string match $instance/* $name]} {
      set group $instance
    }
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "clock: $name has no arrival ($arrival)"
    continue
  }
  dict lappend groups $group [list $arrival $name]
}

proc summary {label entries} {
  set delays [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $delays {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set low [lindex $delays 0]
  set high [lindex $delays end]
  puts [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f   %s   %s" $label [llength $delays] \
    [lindex $low 0] [lindex $high 0] [expr {$total / [llength $delays]}] \
    [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1] [lindex $high 1]]
}

puts "clock report: core_clk at flip-flop and macro clock pins, func mode, $corner, propagated, no derate, times in ps"
puts [format "%-9s %6s %8s %8s %8s %8s   %s   %s" group pins min max mean skew earliest latest]
set all {}
foreach group [concat top $slices] {
  if {![dict exists $groups $group]} {
    puts "clock: no core_clk register clock pins in $group"
    continue
  }
  summary $group [dict get $groups $group]
  set all [concat $all [dict get $groups $group]]
}
summary overall $all
