# Supply bumps: each rail on its own 40 um grid, VSS offset from VDD by 20 um both ways, on
# every fifth M9 column of the rail. The banks sit in the die's corners, so the grids are
# placed to leave at most 8 um to the west and east edges for VDD and 12 um to the north and
# south edges for VSS. A bump is fed at three points along the M9 strap under its 16 um pad.
# The list is written for the sign-off configuration as its power sources.
set bump_pitch 40.0
set pad 16.0
set sources [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  set columns {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set first [expr {$net eq "VDD" ? 32.0 : 32.0 - $bump_pitch / 2}]
  set phase [expr {$net eq "VDD" ? 8.16 : 8.16 + $bump_pitch / 2}]
  set bump_columns {}
  foreach x [lsort -real -unique $columns] {
    set offset [expr {fmod($x - $phase + $bump_pitch, $bump_pitch)}]
    if {$offset < 0.01 || $offset > $bump_pitch - 0.01} {
      lappend bump_columns $x
    }
  }
  foreach x $bump_columns {
    for {set y $first} {$y + $pad / 2 < $height - $margin} {set y [expr {$y + $bump_pitch}]} {
      foreach step {-1 0 1} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [expr {$y + $step * $pad / 3}]]
      }
    }
  }
}
set stream [open $build/bumps.toml w]
puts $stream "\[power\]"
foreach net {VDD VSS} {
  puts $stream "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]"
}
close $stream
