set views $::env(VIEWS_DIR)
set out $::env(VIEWS_OUT)

# Runs a script with the placer's messages caught, and returns the error and every
# warning or error message that it raised.
proc caught {script} {
  utl::redirectStringBegin
  set failed [catch {uplevel 1 $script} error]
  set messages [utl::redirectStringEnd]
  set problems {}
  if {$failed} {
    lappend problems "error: [string trim $error]"
  }
  foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} {
      lappend problems $line
    }
  }
  return $problems
}

set problems [caught {read_lef $::env(VIEWS_TECH_LEF)}]
if {[llength $problems]} {
  puts "FAIL technology LEF: [lindex $problems 0]"
  exit 1
}

# each macro's outline and pin shapes in database units, for the comparison with its DEF
foreach level {rob_slice rob_top} {
  set path $views/$level/$level.lef
  if {![file exists $path]} {
    puts "FAIL lef $level.lef: missing $path"
    continue
  }
  set problems [caught {read_lef $path}]
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    lappend problems "no macro $level"
  }
  if {[llength $problems]} {
    puts "FAIL lef $level.lef: [lindex $problems 0][expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]"
    continue
  }
  set stream [open $out/$level.lef.pins w]
  lassign [$master getOrigin] x y
  puts $stream "macro $level [[ord::get_db] getDbuPerMicron] [$master getWidth] [$master getHeight] $x $y"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        puts $stream "pin [$mterm getName] [string tolower [$mterm getIoType]] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  close $stream
}
