set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
file mkdir $build/reports

# technology and cells
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
# a stage that repairs hold also times the fast corner
if {[info exists ::env(FLOW_FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(FLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

# fill and decap of every threshold, since each row's implant must continue
set fillers {}
foreach threshold {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4} {
    lappend fillers ${cell}_ASAP7_75t_$threshold
  }
}

# options that only the router in use takes
set cts_options {}
set extract_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# parasitics estimate
proc set_wire_estimate {} {
  source $::platform/setRC.tcl
  # clock nets are routed on M5, whose resistance is far below the platform's clock default
  set_wire_rc -clock -layer M5
}

proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules {*}$::extract_options
}

# clock tree cells of one threshold: the build's own where the make file names one
# (FLOW_CLOCK_VT: R, L or SL), else the regular one
proc clock_cell {name} {
  set threshold R
  if {[info exists ::env(FLOW_CLOCK_VT)]} {
    set threshold $::env(FLOW_CLOCK_VT)
  }
  return ${name}_ASAP7_75t_$threshold
}

# the constraints of a level: the build's own where the make file names them (FLOW_SDC),
# else the level's constraints under constraints/
proc flow_sdc {design} {
  if {[info exists ::env(FLOW_SDC)]} {
    return $::env(FLOW_SDC)
  }
  return constraints/$design.sdc
}

# pins at the places that a pin file (scripts/pin_file.py) holds; every signal pin must be in it
proc place_pins_from_file {file} {
  set stream [open $file]
  set placed 0
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    lassign $line name layer x0 y0 x1 y1
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "the pin file names $name, which the netlist does not have"
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1
    $pin setPlacementStatus PLACED
    incr placed
  }
  close $stream
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      fail "pin [$bterm getName] is not in the pin file"
    }
  }
  puts "pins placed: $placed"
}

proc load_stage {design stage sdc} {
  set ::stage_sdc $sdc
  read_db $::build/$stage.odb
  read_sdc $sdc
  set_wire_estimate
  set_dont_use $::env(FLOW_DONT_USE)
}

# Scan paths are timed in the layout, so that the shift path gets its hold repair. The
# constraints hold scan_en at 0 in func and bist, which the sign-off modes keep.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set ::scan_enable_free 1
}

# Slew, capacitance and fanout limits hold in every mode, so their repair and check see no
# case analysis at all: a net that one mode holds constant (the march select in func, whose
# nets are then untimed) switches in another. In run top-4 such a net, one INVx1 with 34
# loads on the FIFO march select, was left at 0.43 ns against 0.32 ns.
proc free_case_analysis {} {
  foreach port {scan_en test_mode} {
    set ports [get_ports -quiet $port]
    if {[llength $ports]} {
      unset_case_analysis $ports
    }
  }
  foreach pattern {u_march.active_q*/QN u_fifo_march.active_q*/QN} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins]} {
      unset_case_analysis $pins
    }
  }
}

# the functional mode's case analysis again, as the constraints set it, with scan_en free
# where the stage freed it. Reading the constraints a second time would move the port budgets,
# which follow the tree's mean arrival at that point.
proc restore_case_analysis {} {
  set ports [get_ports -quiet test_mode]
  if {![info exists ::scan_enable_free]} {
    lappend ports {*}[get_ports -quiet scan_en]
  }
  if {[llength $ports]} {
    set_case_analysis 0 $ports
  }
  foreach pattern {u_march.active_q*/QN u_fifo_march.active_q*/QN} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins]} {
      set_case_analysis 1 $pins
    }
  }
}

# electrical repair, the last repair of every stage that repairs
proc repair_electrical {args} {
  free_case_analysis
  repair_design {*}$args
  restore_case_analysis
}

# A stage that ends with a slew, capacitance or fanout violation stops the flow before its
# database is saved. The parasitics must be those of the stage's end.
proc check_electrical {stage} {
  free_case_analysis
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  if {$slew + $cap + $fanout > 0} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/reports/$stage.electrical
    fail "$stage ends with $slew slew, $cap capacitance and $fanout fanout violations (reports/$stage.electrical)"
  }
  restore_case_analysis
  note_stage $stage "electrical 0"
}

# The tree builder would put the macros on a tree of their own, clocked well before the
# flops. Their clock pins are taken off before the tree is built. Afterwards each macro gets
# a buffer of its own, fed from the net that feeds the leaf buffer of the nearest flop on the
# same clock, so that it starts level with that flop. A macro's clock pin loads as much
# as forty flops, and on the leaf net itself it broke the clock slew limit.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rob_slice"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend detached [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

proc buffered_from {net root} {
  while {[$net getName] ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry iterm root
    set box [[$iterm getInst] getBBox]
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || ![string match SDF* [[$inst getMaster] getName]] || [$clock getNet] eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
      if {$best ne "" && $distance >= $best_distance} {
        continue
      }
      if {[buffered_from [$clock getNet] $root]} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      fail "no flop on $root near [[$iterm getInst] getName]"
    }
    set leaf [[$best findITerm CLK] getNet]
    set feed $leaf
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        set feed [[[$driver getInst] findITerm A] getNet]
      }
    }
    set name [string map {. _ \\ "" [ _ ] _} [[$iterm getInst] getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [clock_cell BUFx12]] clock_buffer_$name]
    set net [odb::dbNet_create $block clock_net_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    # beside the clock pin, since the macro's corner left up to 47 ps of wire before the pin
    lassign [$iterm getAvgXY] found pin_x pin_y
    set width [[$buffer getMaster] getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set buffer_x [expr {[$box xMin] - $width}]
    } else {
      set buffer_x [$box xMax]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    puts "[[$iterm getInst] getName] clock from [$feed getName] through [$buffer getName]"
  }
  detailed_placement
}

# In the slice the spare flops are no sinks of the tree: spread over the whole logic area, the
# farthest of them set every register's insertion delay, 35 ps later in a trial. Their clock
# pins are taken off before the tree is built, and each then joins the leaf net of the nearest
# flop on the same clock. The top's tree reaches every channel anyway, and its spares stay sinks.
proc detach_spare_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_c*_flop* [$inst getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    lappend detached [list $clock [[$clock getNet] getName]]
    $clock disconnect
  }
  return $detached
}

proc attach_spare_clocks {detached} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [string match SDF* [[$inst getMaster] getName]] && [$clock getNet] ne "NULL"} {
      lappend flops [list {*}[$inst getLocation] [$clock getNet]]
    }
  }
  foreach entry $detached {
    lassign $entry iterm root
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach flop $flops {
      lassign $flop flop_x flop_y net
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {($best eq "" || $distance < $best_distance) && [buffered_from $net $root]} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      fail "no flop on $root near [[$iterm getInst] getName]"
    }
    $iterm connect $best
  }
  puts "spare flops on leaf nets: [llength $detached]"
}

# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick when they are read. Read before the wires are extracted, they can pick one
# that stands well off the mean once extracted (18.6 ps at SS on the derivative's top), so a
# build may read them again on the stage's parasitics (FLOW_REFERENCE_EXTRACTED).
proc reference_on_parasitics {design} {
  if {![info exists ::env(FLOW_REFERENCE_EXTRACTED)] || !$::env(FLOW_REFERENCE_EXTRACTED)} {
    return
  }
  read_sdc [flow_sdc $design]
  free_scan_enable
  set_propagated_clock [all_clocks]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_parent {net} {
  set driver [clock_driver $net]
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    return [[$driver findITerm A] getNet]
  }
  return ""
}

# worst slack of a macro's signal pins of one direction, over all corners
proc macro_slack {inst direction check} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {($direction eq "input") != [$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin]} {
      set slack [get_property $pin slack_$check]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# A macro's inputs need 50 ps of hold, more than the clock-to-output and wire of their flops
# give at FF, so each macro's clock buffer moves up the tree one level at a time until its
# inputs meet hold by the lead. The read data then launch earlier, which their setup gains.
# They can take no hold buffer, so a step is taken back if it leaves them less than twice the
# lead, or if it costs the inputs' setup. The buffer stands by the driver of its new feed, so
# that the long wire is its own and does not slow the flops below that driver.
proc lead_macro_clocks {lead} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rob_slice"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set buffer ""
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set buffer [$driver getInst]
        }
      }
      set input [$buffer findITerm A]
      set feed [$input getNet]
      set hold [macro_slack $inst input min]
      set steps 0
      while {$hold < $lead} {
        set parent [clock_parent $feed]
        if {$parent eq ""} {
          break
        }
        set place [$buffer getLocation]
        $input disconnect
        $input connect $parent
        $buffer setLocation {*}[[clock_driver $parent] getLocation]
        estimate_parasitics -placement
        set next_hold [macro_slack $inst input min]
        if {[macro_slack $inst input max] < $lead || [macro_slack $inst output min] < 2 * $lead || $next_hold <= $hold} {
          $input disconnect
          $input connect $feed
          $buffer setLocation {*}$place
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
  detailed_placement
  estimate_parasitics -placement
}

# The specification allows only wire between a macro's read-data pins and their capture flops,
# so no repair may buffer, resize into or reroute through logic those nets. The flag is kept
# in the database from the floorplan on.
proc hold_read_data {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "rob_slice"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
        incr count
      }
    }
  }
  puts "read data nets held: $count"
}

# Sign-off wants a buffer between every port and its logic. Setup repair removed the one on
# core_rst_n in a trial, so the nets between the ports and their buffers are held from
# placement on: the buffers can be resized but not removed. Clock ports stay free for the tree.
proc hold_port_buffers {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [get_clocks -quiet [$bterm getName]]]} {
      continue
    }
    $net setDoNotTouch 1
    incr count
  }
  puts "port nets held: $count"
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

proc fail {message} {
  puts "FLOW-FAIL $message"
  exit 1
}

# every macro lies inside the core, on the manufacturing grid and, from the core's west edge, on
# the placement site grid, in a FinFET orientation, overlapping nothing
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$tech hasManufacturingGrid] && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      fail "macro $name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
      fail "macro $name is off the placement site grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        fail "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "macros checked: [llength $boxes]"
}

# every supply pin of every instance is on its net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    fail "$open supply pins are unconnected"
  }
}

# every endpoint is constrained, but for those named in allowed
proc check_constrained {{allowed {}}} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks -loops}
  set open {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} {
      continue
    }
    set listed 0
    foreach pattern $allowed {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {!$listed} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    puts $report
    fail "unconstrained: [lrange $open 0 9]"
  }
}

proc note_stage {stage text} {
  set stream [open $::build/reports/$stage.summary a]
  puts $stream $text
  close $stream
}

proc count_violations {report} {
  set count 0
  if {[file exists $report]} {
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
      if {[string match -nocase "*violation type*" $line]} {
        incr count
      }
    }
    close $stream
  }
  return $count
}

proc report_stage {stage} {
  set file $::build/reports/$stage.summary
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set cells 0
  set slvt 0
  set area 0.0
  set placed_area 0.0
  set square [expr {[[ord::get_db_block] getDbUnitsPerMicron] ** 2}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $square}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $square}]
  }
  set stream [open $file w]
  puts $stream [format "setup wns %.1f ps tns %.1f ps" $setup $tns]
  puts $stream [format "hold wns %.1f ps" $hold]
  puts $stream [format "cells %d area %.1f um2 slvt %.1f %%" $cells $area [expr {100.0 * $slvt / max($cells, 1)}]]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $square}]
  puts $stream [format "utilization %.1f %%" [expr {100.0 * $placed_area / $core_area}]]
  close $stream
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::build/reports/$stage.paths
  report_checks -path_delay min -group_path_count 3 -digits 1 > $::build/reports/$stage.hold
}
