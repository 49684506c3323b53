set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set slice $::env(FLAT_SLICE)
set report $::env(BUDGET_REPORT)
set instances {u_slice0 u_slice1 u_slice2 u_slice3}

# port groups of the slice, by direction
set groups {
  reset            in  {rst_n}
  completion       in  {in_valid in_local* in_seq* in_desc*}
  completion_ready out {in_ready}
  release          out {out_valid out_desc*}
  release_ready    in  {out_ready}
  register_request in  {rb_req rb_write rb_addr* rb_wdata*}
  register_reply   out {rb_ack rb_rdata*}
  bist_start       in  {mb_start}
  bist_result      out {mb_done mb_fail*}
  scan_in          in  {scan_in*}
  scan_out         out {scan_out*}
}
if {[info exists ::env(BUDGET_GROUPS)] && $::env(BUDGET_GROUPS) ne ""} {
  source $::env(BUDGET_GROUPS)
}

# setup at the slow corner, hold at both
if {$corner eq "ss"} {
  set checks {setup max hold min}
} elseif {$corner eq "ff"} {
  set checks {hold min}
} else {
  puts "budget error: no checks for corner $corner"
  exit 1
}

set inputs [concat $::env(FLAT_LIBS) $top/rob_top.v $slice/rob_slice.v $top/rob_top.spef $slice/rob_slice.spef \
  $::env(FLAT_SDC)]
foreach file $inputs {
  if {![file readable $file]} {
    puts "budget error: missing input $file"
    exit 1
  }
}

proc read_constraints {file} {
  source $file
}

set failed [catch {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $top/rob_top.v
  read_verilog $slice/rob_slice.v
  link_design rob_top

  read_spef $top/rob_top.spef
  foreach instance $instances {
    read_spef -path $instance $slice/rob_slice.spef
  }

  # The top's constraints end early in shift mode with a return, which the timer refuses at
  # the top level, so they are sourced inside a procedure.
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_constraints $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  # each slice's march select as its own constraints set it in this mode
  foreach instance $instances {
    set select [get_pins -quiet $instance/u_march.active_q*/QN]
    if {$mode eq "func"} {
      set_case_analysis 1 $select
    } elseif {$mode eq "bist"} {
      set_case_analysis 0 $select
    }
  }
} message]
if {$failed} {
  puts "budget error: $message"
  exit 1
}

set lines {}
set faults 0
foreach instance $instances {
  foreach {group direction patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      set found [get_pins -quiet $instance/$pattern]
      if {![llength $found]} {
        puts "budget error: $instance/$pattern matches no pin"
        incr faults
        continue
      }
      foreach pin $found {
        if {[get_property $pin direction] ne "${direction}put"} {
          puts "budget error: [get_full_name $pin] is not an ${direction}put"
          incr faults
        }
      }
      lappend pins {*}$found
    }
    if {![llength $pins]} {
      continue
    }

    foreach {check delay} $checks {
      set worst ""
      set endpoint ""
      foreach path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
          continue
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      if {$worst eq ""} {
        puts "budget error: no $check path through $instance $group in $mode at $corner"
        incr faults
        continue
      }
      lappend lines [format "budget %s %s %s %s %s %.1f %s" $mode $corner $instance $group $check $worst $endpoint]
    }
  }
}

if {$faults} {
  puts "BUDGET FAIL $mode $corner: $faults faults"
  exit 1
}
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "BUDGET DONE $mode $corner"
