# Paths from each memory test select to the bank and FIFO input flops that it steers, in bist
# mode at one corner: every select must reach timed end points, with no negative slack.

foreach lib $::env(SELECT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SELECT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SELECT_TOP)

foreach {path spef} $::env(SELECT_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# the constraints stop early in some modes with a return, so they are sourced in a procedure
proc read_constraints {file} {
  source $file
}
# a synthesized netlist has no tree yet, so its clocks stay ideal there
set ::clock_tree_built [expr {![info exists ::env(SELECT_IDEAL)]}]
set ::env(SIGNOFF_MODE) bist
read_constraints $::env(SELECT_SDC)
if {[info exists ::env(SELECT_CASE)]} {
  source $::env(SELECT_CASE)
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set failed 0
foreach pattern $::env(SELECT_PINS) {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    puts "select $pattern: no such pin"
    set failed 1
    continue
  }
  foreach kind {max min} {
    set ends [find_timing_paths -through $pins -path_delay $kind -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    foreach end $ends {
      set slack [$end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {[llength $ends] == 0} {
      puts "select $pattern $kind: no timed path"
      set failed 1
      continue
    }
    puts [format "select %s %s: %d end points, worst slack %.1f ps" $pattern $kind [llength $ends] [expr {$worst * 1e12}]]
    if {$worst < 0} {
      set failed 1
    }
  }
}

if {$failed} {
  puts "SELECT PATHS FAIL"
  exit 1
}
puts "SELECT PATHS PASS"
