foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set level $::env(CHECK_LEVEL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# a case from tests/cases edits the design before the checks
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set failures 0
proc miss {text} {
  puts "MISS $text"
  incr ::failures
}
proc pass {text} {
  puts "ok   $text"
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc finish {} {
  if {$::failures} {
    puts "CHECK FAIL $::level: $::failures"
    exit 1
  }
  puts "CHECK PASS $::level"
  exit 0
}

# read data wired straight to the capture flops
# the wrappers capture all 64 bits of every macro, so a read pin without a net means
# that its capture flop was lost, and it counts as a miss
set read_macros {rob_slice {fakeram7_128x64 8} rob_top {fakeram_256x64 4}}
lassign [dict get $read_macros $level] read_master read_count
set read_pins 0
set read_insts 0
set read_start $failures
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $read_master} {
    continue
  }
  incr read_insts
  set macro [string map {\\ ""} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match rd_out* $pin]} {
      continue
    }
    incr read_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      miss "read path $macro/$pin has no net"
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lappend loads $other
      }
    }
    if {[llength [$net getBTerms]]} {
      miss "read path $macro/$pin reaches port [[lindex [$net getBTerms] 0] getName]"
      continue
    }
    if {[llength $loads] != 1} {
      miss "read path $macro/$pin drives [llength $loads] loads, not one flop"
      continue
    }
    set load [lindex $loads 0]
    set cell [[[$load getInst] getMaster] getName]
    set load_pin [[$load getMTerm] getName]
    if {!([string match SDFH* $cell] || [string match DFFH* $cell]) || $load_pin ne "D"} {
      set name [string map {\\ ""} [[$load getInst] getName]]
      miss "read path $macro/$pin drives $cell $name/$load_pin, not a flop's D pin"
    }
  }
}
set read_missed [expr {$failures - $read_start}]
set read_expected [expr {$read_count * 64}]
if {$read_insts != $read_count || $read_pins != $read_expected} {
  miss "read path found $read_pins pins on $read_insts $read_master macros, not $read_expected on $read_count"
} elseif {$read_missed} {
  puts "     read path of $read_pins pins on $read_insts macros, $read_missed missed"
} else {
  pass "read path of $read_pins pins on $read_insts macros, each straight to a flop's D pin"
}

# a final layout takes this rule alone, since fill and repair cells break the floorplan targets
if {[info exists ::env(CHECK_RULES)] && $::env(CHECK_RULES) eq "read_path"} {
  finish
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
set target [expr {$level eq "rob_slice" ? 2.0 : 1.5}]
if {abs($ratio / $target - 1) > 0.02} {
  miss [format "outline %.3f x %.3f um is %.3f:1, not %.1f:1" [um [$die dx]] [um [$die dy]] $ratio $target]
} else {
  pass [format "outline %.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]
}

# utilization of cells and macros over the core, as placed
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match SDFH* $name]} {
    incr flops
  } elseif {[string match DFF* $name] || [string match SDF* $name]} {
    lappend plain_flops [$inst getName]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "rob_slice"} {
  if {$utilization < 50 || $utilization > 62} {
    miss [format "utilization %.1f %% lies outside 50 to 62 %% (54 %% at the start)" $utilization]
  } else {
    pass [format "utilization %.1f %%" $utilization]
  }
} else {
  pass [format "utilization %.1f %% (slices count as macros)" $utilization]
}

# macros: orientation, keep-out and arrangement
set halo [expr {round(1.0 * $dbu)}]
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    miss "[$inst getName] has orientation [$inst getOrient]"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      miss "[$inst getName] lies within 1 um of [$macro getName]"
      break
    }
  }
}
pass "[llength $macros] macros checked for orientation and keep-out"

if {$level eq "rob_slice"} {
  # two rows of four at the west end, each pair with the MY macro west of its R0 partner and a channel of about 10 um
  foreach inst $macros {
    regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    set place($bank) $inst
  }
  for {set bank 0} {$bank < 8} {incr bank 2} {
    set west [[$place($bank) getBBox] xMax]
    set east [[$place([expr {$bank + 1}]) getBBox] xMin]
    set channel [um [expr {$east - $west}]]
    if {[$place($bank) getOrient] ne "MY" || [$place([expr {$bank + 1}]) getOrient] ne "R0" || $channel < 8 || $channel > 12} {
      miss [format "banks %d and %d do not face a common channel (%.2f um)" $bank [expr {$bank + 1}] $channel]
    }
    if {[[$place($bank) getBBox] xMax] > [$die xMax] / 2} {
      miss "bank $bank is not at the west end"
    }
  }
  pass "bank pairs face their channels"
} else {
  set slice_boxes {}
  foreach {name orient} {u_slice2 R0 u_slice3 MY u_slice0 MX u_slice1 R180} {
    set inst [$block findInst $name]
    if {[$inst getOrient] ne $orient} {
      miss "$name is [$inst getOrient], not $orient"
    }
    lappend slice_boxes [$inst getBBox]
  }
  set channel [um [expr {[[lindex $slice_boxes 1] xMin] - [[lindex $slice_boxes 0] xMax]}]]
  if {$channel > 12} {
    miss [format "channel between west and east slices %.2f um is over 12 um" $channel]
  } else {
    pass [format "channel between west and east slices %.3f um" $channel]
  }
}

# pins: sides and layers
set top_layer [expr {$level eq "rob_slice" ? 6 : 7}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_layer} {
    miss "pin $name is on [$layer getName], above M$top_layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$level eq "rob_slice"} {
    set side [expr {$y >= [$die yMax] - $dbu ? "north" : "other"}]
    if {$side ne "north" || $x < [$die xMax] / 2} {
      miss "pin $name is not at the east end of the north edge"
    }
  } else {
    if {[string match cpl* $name]} {
      set want west
    } elseif {[string match eg* $name]} {
      set want east
    } else {
      set want south
    }
    set side other
    if {$x <= [$die xMin] + $dbu} {
      set side west
    } elseif {$x >= [$die xMax] - $dbu} {
      set side east
    } elseif {$y <= [$die yMin] + $dbu} {
      set side south
    }
    if {$side ne $want} {
      miss "pin $name is on the $side edge, not the $want edge"
    }
    if {$want eq "west" && [$layer getName] ni {M4 M6}} {
      miss "completion pin $name is on [$layer getName]"
    }
  }
}
pass "pin sides and layers"

# supply pins of a slice are its M6 straps
if {$level eq "rob_slice"} {
  foreach net {VDD VSS} {
    set layers {}
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    if {[lsort -unique $layers] ne "M6"} {
      miss "$net pins are on [lsort -unique $layers], not M6"
    }
  }
  pass "supply pins on M6"
}

# scan: every flop is a scan flop whose SE is scan_en, chains at most 700 long
if {[llength $plain_flops]} {
  miss "[llength $plain_flops] flops have no scan twin, such as [lindex $plain_flops 0]"
}
# nets that a port reaches through buffers and inverter pairs, in its own polarity
proc buffered {net} {
  set found [list [list $net 0]]
  for {set index 0} {$index < [llength $found]} {incr index} {
    lassign [lindex $found $index] current inverted
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      if {[string match BUF* $cell]} {
        lappend found [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[string match INV* $cell]} {
        lappend found [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  set nets {}
  foreach entry $found {
    if {![lindex $entry 1]} {
      lappend nets [lindex $entry 0]
    }
  }
  return $nets
}
set enables [buffered [[$block findBTerm scan_en] getNet]]
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ni $enables} {
    incr loose
  }
}
if {$loose} {
  miss "$loose scan flops have SE off scan_en"
}

# follow each chain from its scan input through SI and QN
proc scan_successor {net} {
  foreach reached [buffered $net] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}
set longest 0
set scan_pins 0
set empty {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  incr scan_pins
  set length 0
  if {[$bterm getNet] ne "NULL"} {
    set inst [scan_successor [$bterm getNet]]
    while {$inst ne "" && $length <= $flops} {
      incr length
      set inst [scan_successor [[$inst findITerm QN] getNet]]
    }
  }
  # at the top a slice's chain starts inside the slice
  set into_block 0
  if {$length == 0 && [$bterm getNet] ne "NULL"} {
    foreach reached [buffered [$bterm getNet]] {
      foreach iterm [$reached getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set into_block 1
        }
      }
    }
  }
  if {$length == 0 && !$into_block} {
    lappend empty [$bterm getName]
  }
  set longest [expr {max($longest, $length)}]
}
if {$longest == 0} {
  pass "$flops scan flops with SE on scan_en, chains not stitched yet"
} elseif {$longest > 700} {
  miss "a chain holds $longest flops, over 700"
} elseif {[llength $empty]} {
  miss "[llength $empty] of $scan_pins scan inputs start no chain, such as [lindex $empty 0]"
} else {
  pass "$flops scan flops on $scan_pins chains, longest chain $longest"
}

# routing layers of the flow's settings
set route_file flow/$level/route.tcl
set stream [open $route_file]
set text [read $stream]
close $stream
if {![regexp {set_routing_layers -signal M(\d+)-M(\d+)} $text -> low high] || $high != $top_layer} {
  miss "$route_file does not route signals up to M$top_layer"
} else {
  pass "router settings M$low to M$high"
}

finish
