set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
file mkdir $build/reports

# technology and cells
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}

# parasitics estimate
proc set_wire_estimate {} {
  source $::platform/setRC.tcl
  # clock nets are routed on M5, whose resistance is far below the platform's clock default
  set_wire_rc -clock -layer M5
}

proc load_stage {design stage sdc} {
  read_db $::build/$stage.odb
  read_sdc $sdc
  set_wire_estimate
  set_dont_use $::env(FLOW_DONT_USE)
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

proc fail {message} {
  puts "FLOW-FAIL $message"
  exit 1
}

# every macro lies inside the core, on the grid, in a FinFET orientation, overlapping nothing
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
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
    if {[$box xMin] % 1 || [$box yMin] % 1} {
      fail "macro $name is off the grid"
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
