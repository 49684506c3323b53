set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# spare_radius (um) and spare_flops (per cluster) come from the level's place script
if {![info exists spare_radius] || ![info exists spare_flops]} {
  error "spare_radius and spare_flops are not set"
}

# contents of a cluster, by kind
set spare_kinds {
  inv0 INVx2 inv1 INVx2 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  ao21 AO21x1 oa21 OA21x2 xor XOR2x1 buf BUFx2 icg ICGx1 tiehi TIEHIx1 tielo TIELOx1
}
for {set flop 0} {$flop < $spare_flops} {incr flop} {
  lappend spare_kinds flop$flop SDFHx1
}

# row positions, sampled every 2 um along each row
set samples {}
set step [expr {2 * $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    lappend samples [list $x $y]
  }
}

# Cluster places on a staggered grid, every column half a pitch off its neighbours, each
# moved to the nearest row position. A place that covers no row position alone is dropped,
# and a row position still uncovered gets the nearby place that covers most of the rest.
# The pitch keeps 5 um of the radius for the cluster's own size after legalisation.
set reach [expr {round(($spare_radius - 5.0) * $dbu)}]
set buckets [dict create]
foreach sample $samples {
  dict lappend buckets [list [expr {[lindex $sample 0] / $reach}] [expr {[lindex $sample 1] / $reach}]] $sample
}
proc near {x y} {
  set found {}
  set column [expr {$x / $::reach}]
  set row [expr {$y / $::reach}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {[dict exists $::buckets $key]} {
        foreach sample [dict get $::buckets $key] {
          if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $::reach} {
            lappend found $sample
          }
        }
      }
    }
  }
  return $found
}
proc nearest_sample {x y} {
  set best ""
  set best_distance 1e18
  foreach sample $::samples {
    set distance [expr {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y)}]
    if {$distance < $best_distance} {
      set best $sample
      set best_distance $distance
    }
  }
  return $best
}

set die [$block getDieArea]
set anchors {}
set column 0
for {set x [$die xMin]} {$x < [$die xMax] + $reach} {incr x $reach} {
  for {set y [expr {[$die yMin] + ($column % 2) * $reach}]} {$y < [$die yMax] + $reach} {incr y [expr {2 * $reach}]} {
    set sample [nearest_sample $x $y]
    if {[lsearch -exact $anchors $sample] < 0} {
      lappend anchors $sample
    }
  }
  incr column
}

# coverage counts, then the places whose row positions all have another cluster
set count [dict create]
foreach anchor $anchors {
  foreach sample [near {*}$anchor] {
    dict incr count $sample
  }
}
set kept {}
foreach anchor [lsort -command {apply {{a b} {expr {[llength [near {*}$a]] - [llength [near {*}$b]]}}}} $anchors] {
  set needed 0
  foreach sample [near {*}$anchor] {
    if {[dict get $count $sample] == 1} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept $anchor
  } else {
    foreach sample [near {*}$anchor] {
      dict incr count $sample -1
    }
  }
}
set anchors $kept

foreach sample $samples {
  if {[dict exists $count $sample] && [dict get $count $sample] > 0} {
    continue
  }
  set best ""
  set best_gain 0
  foreach candidate [near {*}$sample] {
    set gain 0
    foreach other [near {*}$candidate] {
      if {![dict exists $count $other] || [dict get $count $other] == 0} {
        incr gain
      }
    }
    if {$gain > $best_gain} {
      set best $candidate
      set best_gain $gain
    }
  }
  lappend anchors $best
  foreach other [near {*}$best] {
    dict incr count $other
  }
}

# the cells in three rows from the cluster's place, inputs on a tie of the cluster's own
set low_sites {}
# A spare flop's scan enable comes from the nearest flop's, a leaf of the enable's tree. The
# port's own net is held, so a load there could not be buffered.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![[[$inst findITerm SE] getNet] isDoNotTouch]} {
    lappend scan_flops [list {*}[$inst getLocation] [[$inst findITerm SE] getNet]]
  }
}
proc nearest_enable {x y} {
  set best ""
  set best_distance 1e18
  foreach flop $::scan_flops {
    lassign $flop flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set clock [[$block findBTerm core_clk] getNet]
set spare_cells {}
set cluster 0
foreach anchor $anchors {
  lassign $anchor x y
  set prefix [format "spare_c%02d" $cluster]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {kind cell} $spare_kinds {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] ${prefix}_$kind]
    lappend cells $inst
    if {$cell eq "SDFHx1"} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect [nearest_enable $x $y]
      [$inst findITerm CLK] connect $clock
      set loop [odb::dbNet_create $block ${prefix}_${kind}_scan_loop]
      [$inst findITerm QN] connect $loop
      [$inst findITerm SI] connect $loop
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        $iterm connect $low
      }
    }
  }
  $low setDoNotTouch 1
  set height [[[lindex $cells 0] getMaster] getHeight]
  set places [list $x $x $x]
  set index 0
  foreach inst $cells {
    set line [expr {$index % 3}]
    $inst setLocation [lindex $places $line] [expr {$y - $height / 2 + ($line - 1) * $height}]
    $inst setPlacementStatus PLACED
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
    lset places $line [expr {[lindex $places $line] + [[$inst getMaster] getWidth]}]
    lappend spare_cells $inst
    incr index
  }
  incr cluster
}
puts [format "spares: %d clusters of %d cells, %d flops" $cluster [expr {[llength $spare_kinds] / 2}] \
  [expr {$cluster * $spare_flops}]]

# After legalisation the spares are fixed where they stand, and their places are the plan
# that the spare check compares the final layout with.
proc fix_spares {} {
  set stream [open $::build/reports/spares.plan w]
  puts $stream "radius $::spare_radius"
  puts $stream "kinds [lsort -unique [lmap {kind cell} $::spare_kinds {regsub {^(inv|nand|nor|flop)\d+$} $kind {\1}}]]"
  foreach inst $::spare_cells {
    $inst setPlacementStatus FIRM
    regexp {^spare_(c\d+)_(\w+)$} [$inst getName] -> cluster kind
    lassign [$inst getLocation] x y
    puts $stream "spare $cluster $kind [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
  close $stream
}
