# The completion inputs' minimum input delay of 0 counts from the register nearest the mean
# clock arrival, and the 5 % derates act on the whole tree between that register and a capture
# register, since the reference gets no common-path credit (about 28 ps at the fast corner).
# Each input bit's delay cell (flow/rob_top/place.tcl) gives about 35 ps, and where the tree
# builder puts the capture registers behind the mean, their branches are led as well, one
# level of buffers at a time, until they stand 20 ps ahead of the mean at the fast corner or
# a limit of doc/plan.rst (clock trees) is reached. Until the constraints are read again,
# input delays count from the ideal edge, so port paths are judged against the mean arrival:
# late for setup and early for hold.

proc port_register {inst} {
  expr {[[$inst getMaster] isSequential]
        && [regexp {^cluster\[\d+\]\.u_port\.} [string map {\\ ""} [$inst getName]]]}
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_buffer {iterm} {
  set inst [$iterm getInst]
  expr {[regexp {^BUF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"}
}

# port registers and all sinks below a clock net
proc clock_sinks {net} {
  set port 0
  set all 0
  foreach iterm [clock_loads $net] {
    if {[clock_buffer $iterm]} {
      lassign [clock_sinks [[[$iterm getInst] findITerm Y] getNet]] below_port below_all
      incr port $below_port
      incr all $below_all
    } else {
      incr all
      if {[port_register [$iterm getInst]]} {
        incr port
      }
    }
  }
  return [list $port $all]
}

# The highest buffers whose branches clock port registers alone (nine in ten sinks at least).
# Each is led by one level: where its feed has no other load, the buffer above is taken out,
# else the branch is fed from the net above that buffer and stays where it is.
proc lead_steps {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [$output getNet] eq "NULL"
        || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [clock_sinks [$output getNet]] port all
    if {$port >= 0.9 * $all && $port > 0} {
      dict set roots [$inst getName] $inst
    }
  }
  set steps {}
  dict for {name inst} $roots {
    set input [$inst findITerm A]
    set feed [$input getNet]
    set above [clock_driver $feed]
    if {$above eq "" || [dict exists $roots [$above getName]] || ![regexp {^BUF} [[$above getMaster] getName]]} {
      continue
    }
    set next [[$above findITerm A] getNet]
    if {[llength [clock_loads $feed]] == 1} {
      lappend steps [list bypass $above $input $next $feed {}]
    } else {
      lappend steps [list climb $inst $input $next $feed [[clock_driver $next] getMaster]]
    }
  }
  return $steps
}

# A branch that climbs loads the net above with its input, so that net's driver becomes a
# BUFx12, lest the branches that stay below it fall behind.
proc apply_step {step} {
  lassign $step kind buffer input next feed master
  $input disconnect
  $input connect $next
  if {$kind eq "bypass"} {
    [$buffer findITerm A] disconnect
  } else {
    [clock_driver $next] swapMaster [[ord::get_db] findMaster [clock_cell BUFx12]]
  }
}

proc undo_step {step} {
  lassign $step kind buffer input next feed master
  if {$kind eq "bypass"} {
    [$buffer findITerm A] connect $next
  } else {
    [clock_driver $next] swapMaster $master
  }
  $input disconnect
  $input connect $feed
}

proc keep_step {step} {
  lassign $step kind buffer input next feed master
  if {$kind eq "bypass"} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $feed
  }
}

# Completion-input setup at the slow corner against the mean's late arrival, as the constraints
# will count it. The capture registers' mean gap to the mean arrival at the fast corner and the
# widest gap of a core clock port register at either corner are taken as the ECO stage's window
# check takes them: every arrival, the mean's registers included, back on the nominal tree.
# Sign-off holds the registers on port paths within 5 % of the core clock period of the mean
# arrival (55.5 ps at 1111 ps, 50 ps at 1000 ps). The leads stop 10.5 ps inside that window,
# and the routed layout is checked 5.5 ps inside it, since routing moves the arrivals.
proc port_window {} {
  set period [get_property [get_clocks core_clk] period]
  expr {floor(0.05 * $period * 2) / 2.0}
}

proc lead_figures {inputs captures port_registers} {
  set slow [mean_clock_arrival core_clk slow]
  set setup 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -from $inputs -group_path_count 1] {
    set setup [expr {[get_property $path slack] - 1.05 * $slow}]
  }
  lassign [window_figures [core_registers] $captures $port_registers] capture_slow capture gap
  return [list $setup $capture $gap]
}

proc lead_port_registers {} {
  # the mean arrival is measured once the tree stands
  set ::clock_tree_built 1
  set inputs [get_ports {cpl*_valid cpl*_data*}]
  set captures {}
  foreach cell [all_registers -cells] {
    if {[regexp {^cluster\[\d+\]\.u_port\.u_skid\.} [get_full_name $cell]]} {
      lappend captures [get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  # core clock registers on port paths
  set port_registers {}
  foreach pin [concat [get_fanout -from [get_ports {cpl* eg*}] -flat -endpoints_only] \
                 [get_fanin -to [get_ports {cpl* eg*}] -flat -startpoints_only]] {
    set cell [get_cells -of_objects $pin]
    if {[llength $cell] && [get_property $cell is_sequential] && ![get_property $cell is_macro]} {
      lappend port_registers {*}[get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  set port_registers [lsort -unique $port_registers]

  estimate_parasitics -placement
  lassign [lead_figures $inputs $captures $port_registers] setup capture gap
  puts [format "port lead 0: input setup %.1f ps, capture registers %.1f ps from the mean, port register gap %.1f ps" \
    $setup $capture $gap]
  set levels 0
  while {$capture > -20} {
    set steps [lead_steps]
    if {![llength $steps]} {
      break
    }
    foreach step $steps {
      apply_step $step
    }
    estimate_parasitics -placement
    lassign [lead_figures $inputs $captures $port_registers] next_setup next_capture next_gap
    puts [format "port lead %d: %d branches, input setup %.1f ps, capture registers %.1f ps from the mean, port register gap %.1f ps" \
      [expr {$levels + 1}] [llength $steps] $next_setup $next_capture $next_gap]
    if {$next_setup < -30 || $next_gap > [port_window] - 10.5 || $next_capture >= $capture} {
      foreach step [lreverse $steps] {
        undo_step $step
      }
      estimate_parasitics -placement
      break
    }
    foreach step $steps {
      keep_step $step
    }
    set capture $next_capture
    incr levels
  }
  puts [format "port registers led by %d levels, %.1f ps from the mean at the fast corner" $levels $capture]
}

# The FIFO macros' clocks are led as the slice leads its banks (lead_macro_clocks), but each
# buffer stays beside its macro's clock pin: the FIFO channels lie far from most tree nodes,
# and a buffer moved beside its new driver put up to 40 ps of wire before the pin.
proc lead_fifo_clocks {lead} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rob_slice"} {
      continue
    }
    set clock [$inst findITerm clk]
    set buffer [clock_driver [$clock getNet]]
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set hold [macro_slack $inst input min]
    set steps 0
    while {$hold < $lead} {
      set parent [clock_parent $feed]
      if {$parent eq ""} {
        break
      }
      $input disconnect
      $input connect $parent
      estimate_parasitics -placement
      set next_hold [macro_slack $inst input min]
      if {[macro_slack $inst input max] < $lead || [macro_slack $inst output min] < 2 * $lead || $next_hold <= $hold} {
        $input disconnect
        $input connect $feed
        estimate_parasitics -placement
        break
      }
      set feed $parent
      set hold $next_hold
      incr steps
    }
    puts [format "%s clock from %s, %d levels up, input hold %.1f ps" [$inst getName] [$feed getName] $steps $hold]
  }
}

# Hold repair may use the delay cells, which the platform otherwise bars: a cell of about 35 ps
# at the fast corner does the work of three buffers. It keeps 45 ps of setup on the paths it
# pads, since a delay cell on the egress ready's fanout took the top's setup to 22.8 ps. The
# margin of 15 ps leaves room for sign-off's extraction, which read a FIFO input 3.8 ps below the
# stage's own.
# Hold holds in every mode, so the repair sees no case analysis: the functional constraints
# hold the FIFO march select constant, and a scan hop from its flop missed hold in shift mode.
if {![info exists ::hold_repair_options]} {
  set ::hold_repair_options {}
}

# The register port inputs' minimum delay counts from the reg_clk register nearest the mean.
# With both corners loaded the flow picks one register for both, and sign-off picks its own
# at each corner. The 89 reg_clk registers spread over about 7 ps, so the flow's choice could
# be kinder than sign-off's by that much. For hold the flow counts them from the earliest
# register at the fast corner, which no choice of sign-off's can undercut.
proc earliest_register_reference {} {
  set earliest ""
  set arrival 1e9
  foreach pin [all_registers -rise_clock reg_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set time [get_property $pin arrival_min_rise]
    if {$time ne "" && $time < $arrival} {
      set earliest $pin
      set arrival $time
    }
  }
  if {$earliest eq ""} {
    fail "no reg_clk register for the register inputs' hold reference"
  }
  set_input_delay -clock reg_clk -reference_pin $earliest -min 0 [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
  puts [format "register inputs: hold counted from %s at %.1f ps" [get_full_name $earliest] $arrival]
}

proc hold_repair {} {
  earliest_register_reference
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  free_case_analysis
  repair_timing -hold -hold_margin 15 -setup_margin 45 {*}$::hold_repair_options
  restore_case_analysis
  set_dont_use $delay_cells
}

# Each register's clock arrival is taken back to the nominal tree by its derate: the late one at
# the slow corner, the early one at the fast corner. The means are taken the same way over every
# core clock register, so that a register level with the mean reads 0.
proc nominal_arrivals {pins} {
  set found {}
  foreach pin $pins {
    lappend found [list [expr {[get_property $pin arrival_max_rise] / 1.05}] \
      [expr {[get_property $pin arrival_min_rise] / 0.95}]]
  }
  return $found
}

proc core_registers {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# core clock registers on the paths of the completion and egress ports
proc port_registers {} {
  set pins {}
  foreach pin [concat [get_fanout -from [get_ports {cpl* eg*}] -flat -endpoints_only] \
                 [get_fanin -to [get_ports {cpl* eg*}] -flat -startpoints_only]] {
    set cell [get_cells -of_objects $pin]
    if {[llength $cell] && [get_property $cell is_sequential] && ![get_property $cell is_macro]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  return [lsort -unique $pins]
}

# the mean offset of a group at each corner and the widest gap of another group, from the mean
proc window_figures {all group watched} {
  set slow 0
  set fast 0
  foreach entry [nominal_arrivals $all] {
    lassign $entry late early
    set slow [expr {$slow + $late}]
    set fast [expr {$fast + $early}]
  }
  set slow [expr {$slow / [llength $all]}]
  set fast [expr {$fast / [llength $all]}]
  set group_slow 0
  set group_fast 0
  foreach entry [nominal_arrivals $group] {
    lassign $entry late early
    set group_slow [expr {$group_slow + $late - $slow}]
    set group_fast [expr {$group_fast + $early - $fast}]
  }
  set gap 0
  foreach entry [nominal_arrivals $watched] {
    lassign $entry late early
    set gap [expr {max($gap, abs($late - $slow), abs($early - $fast))}]
  }
  list [expr {$group_slow / [llength $group]}] [expr {$group_fast / [llength $group]}] $gap $slow
}

proc capture_registers {} {
  set pins {}
  foreach cell [all_registers -cells] {
    if {[regexp {^cluster\[\d+\]\.u_port\.u_skid\.} [get_full_name $cell]]} {
      lappend pins [get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  return $pins
}

# The lead is sized on placement estimates, and the FIFO lead, repair and routing come after
# it, so the port registers' window is checked again on the extracted layout. Sign-off allows
# 55.5 ps at every corner; this checks the slow and the fast corner.
proc check_port_window {limit} {
  lassign [window_figures [core_registers] [capture_registers] [port_registers]] capture_slow capture_fast gap
  note_stage 5_eco [format "capture registers %.1f ps (SS) and %.1f ps (FF) from the mean, port register gap %.1f ps" \
    $capture_slow $capture_fast $gap]
  if {$gap > $limit} {
    fail [format "a port register is %.1f ps from the mean arrival, over %.1f ps" $gap $limit]
  }
}
