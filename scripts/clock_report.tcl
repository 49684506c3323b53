set corner $::env(CLOCK_CORNER)
set top $::env(CLOCK_TOP)
set slice $::env(CLOCK_SLICE)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

foreach file [concat $::env(CLOCK_LIBS) $top/rob_top.v $slice/rob_slice.v $top/rob_top.spef $slice/rob_slice.spef \
  $::env(CLOCK_SDC)] {
  if {![file readable $file]} {
    puts "clock error: missing input $file"
    exit 1
  }
}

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

# the budget reference that the constraints take, with their derates
set references {}
foreach clock {core_clk reg_clk} {
  lappend references [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}

# Insertion delay is reported without the OCV derates of the constraints, so that it
# is the tree's own delay at this corner.
unset_timing_derate

# Late rising arrival at every register clock pin, by group. The clocks are created without
# a waveform, so their rising edge is at 0 and the arrival is the latency.
set faults 0
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    puts "clock error: [get_full_name $pin] has no arrival ($value)"
    incr ::faults
    return ""
  }
  return $value
}

set groups [dict create]
foreach pin [all_registers -clock_pins -edge_triggered -clock core_clk] {
  set name [get_full_name $pin]
  set group top
  foreach instance $slices {
    if {[string match $instance/* $name]} {
      set group $instance
    }
  }
  set value [arrival $pin]
  if {$value ne ""} {
    dict lappend groups $group [list $value $name]
  }
}
foreach pin [all_registers -clock_pins -edge_triggered -clock reg_clk] {
  set value [arrival $pin]
  if {$value ne ""} {
    dict lappend groups reg_clk [list $value [get_full_name $pin]]
  }
}

# port registers of the top, the launch and capture points of its port budgets
set port_groups {
  completion {cpl*_valid cpl*_data*} {cpl*_ready}
  egress {eg*_ready} {eg*_valid eg*_data*}
  register {csr_req csr_write csr_addr* csr_wdata*} {csr_ack csr_rdata*}
}
foreach {label inputs outputs} $port_groups {
  set clock_pins {}
  foreach endpoint [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    set instance [get_cells -of_objects $endpoint]
    lappend clock_pins {*}[get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]
  }
  foreach startpoint [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    if {[get_property $startpoint is_register_clock]} {
      lappend clock_pins $startpoint
    }
  }
  set seen {}
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {[dict exists $seen $name] || [string match u_slice* $name]} {
      continue
    }
    dict set seen $name 1
    set value [arrival $pin]
    if {$value ne ""} {
      dict lappend groups $label [list $value $name]
    }
  }
}

proc summary {label entries} {
  set delays [lsort -real -index 0 $entries]
  set total 0.0
  foreach entry $delays {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set low [lindex $delays 0]
  set high [lindex $delays end]
  puts [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f   %s   %s" $label [llength $delays] \
    [lindex $low 0] [lindex $high 0] [expr {$total / [llength $delays]}] \
    [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1] [lindex $high 1]]
}

puts "clock report: register clock pins, func mode, $corner, propagated, no derate, times in ps"
puts [format "%-10s %6s %8s %8s %8s %8s   %s   %s" group pins min max mean skew earliest latest]
set all {}
foreach group [concat top $slices] {
  if {![dict exists $groups $group]} {
    puts "clock error: no core_clk register clock pins in $group"
    incr faults
    continue
  }
  summary $group [dict get $groups $group]
  set all [concat $all [dict get $groups $group]]
}
if {[llength $all]} {
  summary core_clk $all
}
foreach group {reg_clk completion egress register} {
  if {![dict exists $groups $group]} {
    puts "clock error: no register clock pins in $group"
    incr faults
    continue
  }
  summary $group [dict get $groups $group]
}
foreach reference $references {
  puts "budget reference $corner: [lindex $reference 0] [lindex $reference 1] ps (mean arrival with the constraints' derates)"
}
if {$faults} {
  puts "CLOCK FAIL $corner: $faults faults"
  exit 1
}
