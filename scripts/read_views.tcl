set level $::env(VIEWS_LEVEL)
set views $::env(VIEWS_DIR)
set out $::env(VIEWS_OUT)
set corners {ss tt ff}
set modes {func bist shift}

proc result {status item text} {
  puts "$status $item: $text"
}

# Runs a script with the timer's messages caught, and returns the error and every warning
# that it raised. A message that the caller does not pass on is never printed.
proc caught {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set messages [sta::redirect_string_end]
  set problems {}
  if {$failed} {
    lappend problems "error: [string trim $error]"
  }
  foreach line [split $messages \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend problems $line
    }
  }
  return $problems
}

proc summary {problems} {
  set text [lindex $problems 0]
  if {[llength $problems] > 1} {
    append text " (and [expr {[llength $problems] - 1}] more)"
  }
  return $text
}

# kit libraries of each corner
# Their own warnings (timing groups on output pins, the macro libraries read at every corner)
# are the kit's and are dropped here. An error still stops the run.
set kit_libs {}
foreach corner $corners {
  set before [get_libs -quiet *]
  sta::redirect_string_begin
  set failed [catch {
    foreach lib $::env(VIEWS_[string toupper $corner]_LIBS) {
      read_liberty $lib
    }
  } error]
  sta::redirect_string_end
  if {$failed} {
    result FAIL "kit libraries $corner" [string trim $error]
    exit 1
  }
  set names {}
  foreach lib [get_libs -quiet *] {
    if {[lsearch -exact $before $lib] < 0} {
      lappend names [get_name $lib]
    }
  }
  dict set kit_libs $corner [lsort -unique $names]
}

proc liberty_pins {cell} {
  set pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    if {[$port is_bus] || [$port is_bundle]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set pins [get_name $member] [get_property $member direction]
      }
      $members finish
    } else {
      dict set pins [get_name $port] [get_property $port direction]
    }
  }
  $ports finish
  return $pins
}

# Every arc as its related pin, pin and role. The clock tree path arcs of a timing model
# have no related pin by the format's definition, so they are kept under the pin alone.
proc liberty_arcs {cell} {
  set arcs {}
  set orphans {}
  foreach set [$cell timing_arc_sets] {
    set to [$set to]
    set from [$set from]
    set role [$set role]
    if {$from eq "NULL"} {
      if {![string match "* clock tree path" $role]} {
        lappend orphans "[get_name $to] $role without a related pin"
      }
      lappend arcs "- -> [get_name $to] $role"
    } else {
      lappend arcs "[get_name $from] -> [get_name $to] $role"
    }
  }
  return [list [lsort $arcs] $orphans]
}

proc compare_pins {pins ports} {
  set misses {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend misses "no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend misses "$name is [dict get $pins $name], the netlist's port is $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      lappend misses "pin $name is no port of the netlist"
    }
  }
  return $misses
}

# Reads one level's Liberty at every corner and compares each with the ports of that
# level's netlist, then the corners' arcs with one another.
proc read_level_liberty {name ports} {
  global views corners
  set arcs_of {}
  foreach corner $corners {
    set file ${name}_$corner.lib
    set path $views/$name/$file
    if {![file exists $path]} {
      result FAIL "liberty $file" "missing $path"
      continue
    }
    # the reader's own messages come last, since a flipped pin also drops its arcs with a warning
    set problems [caught {read_liberty $path}]
    set cell [get_lib_cells -quiet ${name}_$corner/$name]
    if {$cell eq ""} {
      result FAIL "liberty $file" [summary [concat [list "no cell $name in library ${name}_$corner"] $problems]]
      continue
    }
    set pins [liberty_pins $cell]
    lassign [liberty_arcs $cell] arcs orphans
    dict set arcs_of $corner $arcs
    set misses [concat [compare_pins $pins $ports] $orphans $problems]
    if {[llength $misses]} {
      result FAIL "liberty $file" [summary $misses]
      continue
    }
    result PASS "liberty $file" "[dict size $pins] pins equal the netlist's ports in name and direction, [llength $arcs] arcs"
  }
  if {[dict size $arcs_of] != [llength $corners]} {
    result FAIL "liberty $name corners" "read at [join [dict keys $arcs_of] { }] only"
    return
  }
  set reference [dict get $arcs_of ss]
  set misses {}
  foreach corner {tt ff} {
    set arcs [dict get $arcs_of $corner]
    foreach arc $reference {
      if {[lsearch -sorted -exact $arcs $arc] < 0} {
        lappend misses "$corner lacks $arc"
      }
    }
    foreach arc $arcs {
      if {[lsearch -sorted -exact $reference $arc] < 0} {
        lappend misses "$corner adds $arc"
      }
    }
  }
  if {[llength $misses]} {
    result FAIL "liberty $name corners" [summary $misses]
  } else {
    result PASS "liberty $name corners" "ss tt ff have the same [llength $reference] arcs"
  }
}

proc design_ports {} {
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_name $port] [get_property $port direction]
  }
  return $ports
}

# The slice's Liberty is read where the top is put together, and compared with the ports that
# the slice's own run wrote.
set slice_libs {}
if {$level eq "rob_top"} {
  set ports_file $out/rob_slice.ports
  if {![file exists $ports_file]} {
    foreach corner $corners {
      result FAIL "liberty rob_slice_$corner.lib" "no port list of the slice netlist ($ports_file)"
    }
    result FAIL "liberty rob_slice corners" "not compared"
  } else {
    set stream [open $ports_file]
    set slice_ports [read $stream]
    close $stream
    read_level_liberty rob_slice $slice_ports
  }
  foreach corner $corners {
    if {[get_libs -quiet rob_slice_$corner] ne ""} {
      dict set slice_libs $corner rob_slice_$corner
    }
  }
}

# netlist
set netlist $views/$level/$level.v
if {![file exists $netlist]} {
  result FAIL "netlist $level.v read" "missing $netlist"
  exit 1
}
set problems [caught {read_verilog $netlist}]
# The kit has no Liberty for its fill, decap and tap cells, which the netlist lists. The
# timer makes each of them a black box (warning 198), which is harmless only for a cell
# without pins, so every black box is counted and must have none.
set linking [caught {link_design $level}]
foreach problem $linking {
  if {![regexp {^Warning 198: } $problem]} {
    lappend problems $problem
  }
}
if {[llength $problems]} {
  result FAIL "netlist $level.v read" [summary $problems]
  exit 1
}
set has_lib {}
set boxes {}
set box_insts 0
set insts 0
foreach inst [get_cells *] {
  incr insts
  set ref [get_property $inst ref_name]
  if {![dict exists $has_lib $ref]} {
    dict set has_lib $ref [expr {[get_lib_cells -quiet */$ref] ne ""}]
  }
  if {[dict get $has_lib $ref]} {
    continue
  }
  dict set boxes $ref 1
  incr box_insts
  if {[llength [get_pins -quiet -of_objects $inst]]} {
    lappend problems "[get_name $inst] ($ref) has pins but no Liberty"
  }
}
if {[llength $problems]} {
  result FAIL "netlist $level.v read" [summary $problems]
  exit 1
}
set ports [design_ports]
result PASS "netlist $level.v read" \
  "linked, [dict size $ports] ports, $insts instances, of which $box_insts of [dict size $boxes] pinless masters without Liberty"

# ports for the top's run, and the netlist as the timer holds it, for the comparison with sign-off
set stream [open $out/$level.ports w]
puts $stream $ports
close $stream
write_verilog -remove_cells [dict keys $boxes] $out/$level.timer.v

# the top's own Liberty, against its own netlist
if {$level eq "rob_top"} {
  read_level_liberty rob_top $ports
}

# constraints of each mode, against the project's own constraints of that mode
# The timer keeps the mode of the last read_sdc as the current one whatever set_mode says, so
# the clocks of each file are taken right after it is read.
proc clock_list {} {
  set clocks {}
  foreach clock [all_clocks] {
    set sources [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]]
    set waveform [lmap edge [$clock waveform] {format %.3f [expr {$edge * 1e9}]}]
    dict set clocks [get_name $clock] [list [format %.3f [expr {[$clock period] * 1e9}]] $waveform $sources]
  }
  return $clocks
}

# The constraints' helper refuses a second input delay with a reference pin on a port, and it
# keeps the ports of every mode read before, so its record is cleared ahead of each file.
proc forget_references {} {
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
}

foreach mode $modes {
  set file ${level}_$mode.sdc
  set path $views/$level/$file
  if {![file exists $path]} {
    result FAIL "sdc $file" "missing $path"
    continue
  }
  forget_references
  set problems [caught {read_sdc -mode $mode $path}]
  if {[llength $problems]} {
    result FAIL "sdc $file" [summary $problems]
    continue
  }
  set clocks [clock_list]

  set project $::env(VIEWS_SDC_[string toupper $mode])
  set ::env(SIGNOFF_MODE) $mode
  forget_references
  set problems [caught {read_sdc -mode project_$mode $project}]
  if {[llength $problems]} {
    result FAIL "sdc $file" "$project does not read in mode $mode: [summary $problems]"
    continue
  }
  set expected [clock_list]
  write_sdc -no_timestamp $out/${level}_project_$mode.sdc

  set misses {}
  dict for {name clock} $expected {
    lassign $clock period waveform sources
    if {![dict exists $clocks $name]} {
      lappend misses "no clock $name ($period ns in $project)"
      continue
    }
    lassign [dict get $clocks $name] view_period view_waveform view_sources
    if {$view_period ne $period || $view_waveform ne $waveform} {
      lappend misses "$name period $view_period ns, edges $view_waveform, $project gives $period ns, edges $waveform"
    }
    if {$view_sources ne $sources} {
      lappend misses "$name on $view_sources, $project puts it on $sources"
    }
  }
  dict for {name clock} $clocks {
    if {![dict exists $expected $name]} {
      lappend misses "clock $name is not in $project"
    }
  }
  if {[llength $misses]} {
    result FAIL "sdc $file" [summary $misses]
    continue
  }
  set text [lmap {name clock} $clocks {format "%s %s ns" $name [lindex $clock 0]}]
  result PASS "sdc $file" "read in mode $mode with no message, clocks [join $text {, }] as $project gives them"
}

# parasitics of each corner, and a scene for every mode at every corner
foreach corner $corners {
  set file ${level}_$corner.spef
  set path $views/$level/$file
  if {![file exists $path]} {
    result FAIL "spef $file" "missing $path"
    continue
  }
  set problems [caught {read_spef -name $corner $path}]
  if {[llength $problems]} {
    result FAIL "spef $file" [summary $problems]
    continue
  }
  set libs [dict get $kit_libs $corner]
  if {$level eq "rob_top"} {
    if {![dict exists $slice_libs $corner]} {
      result FAIL "spef $file" "no slice Liberty at $corner for the scenes"
      continue
    }
    lappend libs [dict get $slice_libs $corner]
  }
  # The kit's FF library of the RVT simple cells lacks the SN and Y arcs of HAxp5, XNOR2 and
  # XOR2 that its SS library has, and the timer says so for each scene at FF. Those warnings
  # name kit cells only and are dropped, and any other message fails.
  set scenes {}
  foreach mode $modes {
    if {[lsearch -exact [get_modes *] $mode] < 0} {
      continue
    }
    foreach problem [caught {define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $corner}] {
      if {![regexp {^Warning 1111: cell asap7sc7p5t_\S+ .* not found in cell asap7sc7p5t_\S+\.$} $problem]} {
        lappend problems $problem
      }
    }
    lappend scenes ${mode}_$corner
  }
  if {[llength $problems]} {
    result FAIL "spef $file" [summary $problems]
    continue
  }
  # a driver without parasitics passes only with no net or no load (the spare cells' outputs)
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
    $annotation -> unannotated drivers partial partial_drivers]} {
    result FAIL "spef $file" "unparsed annotation report: [string range [string trim $annotation] 0 120]"
    continue
  }
  if {$partial} {
    lappend problems "$partial drivers partly without parasitics, first [lindex $partial_drivers 0]"
  }
  foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend problems "unannotated driver $name not found"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
      lappend problems "$name loads its net without parasitics"
    }
  }
  if {[llength $problems]} {
    result FAIL "spef $file" [summary $problems]
    continue
  }
  result PASS "spef $file" "read with no message, scenes [join $scenes {, }], every loaded net annotated\
    ($unannotated drivers without parasitics have no net or no load)"
}
