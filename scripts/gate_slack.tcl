# Setup slack at SS on the built tree, before routing, of the clock gates' enables and of the
# registers of the units named, with propagated clocks and the placement's wire estimate.
# Every group must keep GATE_SLACK_MIN ps, and every pattern must match something.
source flow/common.tcl
load_stage rob_slice 3_clock [flow_sdc rob_slice]
set ::clock_tree_built 1
read_sdc [flow_sdc rob_slice]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set limit $::env(GATE_SLACK_MIN)
set faults 0
set out [open $::env(GATE_SLACK_OUT) w]

proc worst_of {label pins} {
  global limit faults out
  if {![llength $pins]} {
    puts $out "gate slack error: $label matches no pin"
    incr faults
    return
  }
  set rows {}
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      puts $out "gate slack error: [get_full_name $pin] is not timed"
      incr faults
      continue
    }
    lappend rows [list $slack [get_full_name $pin]]
  }
  set rows [lsort -real -index 0 $rows]
  set worst [lindex $rows 0]
  puts $out [format "group %-24s pins %5d worst %7.1f ps  %s" $label [llength $rows] {*}$worst]
  foreach row [lrange $rows 1 4] {
    puts $out [format "      %-24s            next  %7.1f ps  %s" "" {*}$row]
  }
  if {[lindex $worst 0] < $limit} {
    puts $out [format "gate slack: %s below %.1f ps" $label $limit]
    incr faults
  }
}

# each gate's enable pin, by unit
foreach {label pattern} $::env(GATE_SLACK_GATES) {
  worst_of "$label enables" [get_pins -quiet -hierarchical $pattern]
}

# every register data input of the units named
foreach {label pattern} $::env(GATE_SLACK_UNITS) {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    if {[get_property $cell is_sequential]} {
      lappend pins {*}[get_pins -quiet [get_full_name $cell]/D]
    }
  }
  worst_of "$label registers" [lsort -unique $pins]
}

if {$faults} {
  puts $out "GATE SLACK FAIL ($faults)"
} else {
  puts $out "GATE SLACK PASS (limit $limit ps)"
}
close $out
