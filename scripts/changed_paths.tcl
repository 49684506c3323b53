set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(PATHS_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(PATHS_DESIGN)

# parasitics, each file with the instance that it belongs to or "-" for the design itself
foreach {instance spef} $::env(PATHS_SPEF) {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

proc read_constraints {file} {
  source $file
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_constraints $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# the slices' march select as their own constraints set it, when the top is timed flat
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  set select [get_pins -quiet $instance/u_march.active_q*/QN]
  if {![llength $select]} {
    continue
  }
  if {$mode eq "func"} {
    set_case_analysis 1 $select
  } elseif {$mode eq "bist"} {
    set_case_analysis 0 $select
  }
}

# worst setup and hold slack at each endpoint; an endpoint that the mode holds constant
# has no path and is reported as untimed
set failed 0
foreach name $::env(PATHS_ENDPOINTS) {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pins] != 1} {
    puts "PATHS FAIL $name matches [llength $pins] pins"
    set failed 1
    continue
  }
  set figures {}
  foreach delay {max min} {
    set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      lappend figures untimed -
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    lappend figures [format %.1f $slack] [get_full_name [get_property $end startpoint]]
    if {$slack < 0} {
      set failed 1
    }
  }
  lassign $figures setup setup_from hold hold_from
  puts [format "path %s %s %s setup %s from %s hold %s from %s" $mode $corner $name $setup $setup_from \
    $hold $hold_from]
}
if {$failed} {
  puts "PATHS FAIL $mode $corner"
  exit 1
}
puts "PATHS PASS $mode $corner"
