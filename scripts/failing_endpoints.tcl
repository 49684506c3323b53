# Every failing endpoint of one mode and corner, one line each: slack, start point, end point.
# Reads the layout of one level (PATHS_LEVEL rob_slice or rob_top, with the slices' views by
# their Liberty) or both levels flat (PATHS_LEVEL flat), with their parasitics.
set mode $::env(PATHS_MODE)
set level $::env(PATHS_LEVEL)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
if {$level eq "flat"} {
  read_verilog $::env(PATHS_TOP)/rob_top.v
  read_verilog $::env(PATHS_SLICE)/rob_slice.v
  link_design rob_top
  read_spef $::env(PATHS_TOP)/rob_top.spef
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $instance $::env(PATHS_SLICE)/rob_slice.spef
  }
} else {
  read_verilog $::env(PATHS_NETLIST)
  link_design $level
  read_spef $::env(PATHS_SPEF)
}
proc read_constraints {file} {
  source $file
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_constraints $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
if {$level ne "rob_top"} {
  set prefixes [expr {$level eq "flat" ? {u_slice0/ u_slice1/ u_slice2/ u_slice3/} : {""}}]
  foreach prefix $prefixes {
    set select [get_pins -quiet ${prefix}u_march.active_q*/QN]
    if {$mode eq "func"} {
      set_case_analysis 1 $select
    } elseif {$mode eq "bist"} {
      set_case_analysis 0 $select
    }
  }
}
set out [open $::env(PATHS_OUT) w]
foreach kind {max min} {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0]
  foreach end $ends {
    set path [$end path]
    # The path lists its pins from the end point back, with the clock network ahead of the
    # launching register: the start point is the last clock pin of a register or macro on
    # the way, else the input port where the path begins.
    set pins [lreverse [$path pins]]
    set start [get_full_name [lindex $pins 0]]
    foreach pin $pins {
      if {![$pin is_top_level_port] && [string equal -nocase [$pin port_name] clk]} {
        set start [get_full_name $pin]
      }
    }
    set pin [get_full_name [$path pin]]
    # the path end gives seconds
    puts $out [format "%s %.1f %s %s" $kind [expr {[$end slack] * 1e12}] $start $pin]
  }
}
close $out
puts "failing endpoints written: $::env(PATHS_OUT)"
