set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# scan_plan pairs each clock port with the scan port bits of its chains, such as {core_clk {0 1 2}}
if {![info exists scan_plan]} {
  error "scan_plan is not set"
}
set max_chain 700
set band [expr {round(5.4 * $dbu)}]

# clock port behind a net, through the tree's buffers and the clock gates
proc clock_source {net} {
  if {[info exists ::clock_of($net)]} {
    return $::clock_of($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  set ::clock_of($net) $source
  return $source
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend flops $clock $inst
}

# Flops of a clock are cut into columns of equal count, one a chain. Each column is split
# again by x, run downwards in bands of 5.4 um on one side and back up on the other, so
# that a chain starts and ends at the same edge.
proc order_column {insts from_top} {
  set sorted [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[location $inst]}]]
  set half [expr {[llength $sorted] / 2}]
  set sides [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  set ordered {}
  foreach side $sides descending [list $from_top [expr {!$from_top}]] {
    set bands [dict create]
    foreach entry $side {
      dict lappend bands [expr {[lindex $entry 2] / $::band}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$descending} {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$turn} {
        set row [lreverse $row]
      }
      set turn [expr {!$turn}]
      foreach entry $row {
        lappend ordered [lindex $entry 0]
      }
    }
  }
  return $ordered
}

set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set stream [open $build/reports/scan_chains.rpt w]
foreach {clock bits} $scan_plan {
  if {![dict exists $flops $clock]} {
    error "no scan flops on $clock"
  }
  set members [dict get $flops $clock]
  set count [llength $members]
  set chains [llength $bits]
  # an overfull clock is still stitched, so that the layout goes on, and the chain check fails on it
  if {$count > $chains * $max_chain} {
    puts "SCAN-MISS $count flops on $clock do not fit $chains chains of $max_chain"
  }

  # columns by x
  set by_x [lsort -integer -index 1 [lmap inst $members {list $inst {*}[location $inst]}]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [lindex $bits $chain]
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set column [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]

    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set pin_box [$scan_in getBBox]
    set from_top [expr {[$pin_box yMin] > $middle}]
    set chain_flops [order_column $column $from_top]

    # a synchroniser's first stage must not drive the scan output
    set end [expr {[llength $chain_flops] - 1}]
    while {[string match *first_stage* [[lindex $chain_flops $end] getName]]} {
      incr end -1
    }
    if {$end != [llength $chain_flops] - 1} {
      set moved [lrange $chain_flops $end+1 end]
      set chain_flops [concat [lrange $chain_flops 0 $end-1] $moved [list [lindex $chain_flops $end]]]
    }

    # scan input to the first flop
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $net
    }
    foreach inst $chain_flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # the tie on the scan output gives way to a buffer from the last flop
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $chain_flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set length 0
    set previous [location [lindex $chain_flops 0]]
    foreach inst [lrange $chain_flops 1 end] {
      set here [location $inst]
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      set previous $here
    }
    puts $stream [format "chain %d %s flops %d wire %.0f um first %s last %s" $bit $clock [llength $chain_flops] \
      [expr {double($length) / $dbu}] [[lindex $chain_flops 0] getName] [[lindex $chain_flops end] getName]]
  }
}
foreach clock [dict keys $flops] {
  if {[lsearch -exact [dict keys $scan_plan] $clock] < 0} {
    error "[llength [dict get $flops $clock]] scan flops on '$clock' have no chain"
  }
}
close $stream
puts "scan chains stitched, see $build/reports/scan_chains.rpt"
