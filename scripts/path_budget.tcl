# the worst path of each class of doc/plan.rst (the 1 GHz grade), both levels flat
set mode $::env(PATHS_MODE)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PATHS_TOP)/rob_top.v
read_verilog $::env(PATHS_SLICE)/rob_slice.v
link_design rob_top
read_spef $::env(PATHS_TOP)/rob_top.spef
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $instance $::env(PATHS_SLICE)/rob_slice.spef
}
proc read_constraints {file} {
  source $file
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_constraints $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  set select [get_pins -quiet $instance/u_march.active_q*/QN]
  if {$mode eq "func"} {
    set_case_analysis 1 $select
  } elseif {$mode eq "bist"} {
    set_case_analysis 0 $select
  }
}

# classes: name, start pins or ports, end pins
set stream [open $::env(PATHS_CLASSES)]
set classes {}
foreach line [split [read $stream] "\n"] {
  if {$line ne "" && ![string match #* $line]} {
    lappend classes $line
  }
}
close $stream

# the worst path of each class, as the timer's JSON, for scripts/path_budget.py
foreach class $classes {
  lassign $class name from to
  set from_pins {}
  foreach pattern $from {
    lappend from_pins {*}[get_pins -quiet $pattern] {*}[get_ports -quiet $pattern]
  }
  set to_pins {}
  foreach pattern $to {
    lappend to_pins {*}[get_pins -quiet $pattern]
  }
  if {![llength $from_pins] || ![llength $to_pins]} {
    puts "budget error: class $name matches no pins"
    exit 1
  }
  report_checks -path_delay max -from $from_pins -to $to_pins -format json > $::env(PATHS_OUT)/$name.json
}
puts "class paths written: [llength $classes]"
