set level $::env(SPARES_LEVEL)
set failures 0
set current ""
set faulty [dict create]
proc miss {text} {
  puts "MISS $text"
  incr ::failures
  if {$::current ne ""} {
    dict set ::faulty $::current 1
  }
}
proc um {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}
proc clean {name} {
  return [string map {\\ ""} $name]
}

# A check that cannot read its inputs fails as well.
set change [expr {[info exists ::env(SPARES_CHANGE)] ? $::env(SPARES_CHANGE) : ""}]
set change_lines {}
if {[catch {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  if {![file exists $::env(SPARES_DEF)]} {
    error "no layout $::env(SPARES_DEF)"
  }
  read_def $::env(SPARES_DEF)
  set stream [open $::env(SPARES_PLAN)]
  set plan_lines [split [read -nonewline $stream] "\n"]
  close $stream
  if {$change ne ""} {
    set stream [open $change]
    set change_lines [split [read -nonewline $stream] "\n"]
    close $stream
  }
} message]} {
  puts "SPARES FAIL $level: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$change eq ""} {
  puts "spares of $level: $::env(SPARES_DEF) against $::env(SPARES_PLAN)"
} else {
  puts "spares of $level: $::env(SPARES_DEF) against $::env(SPARES_PLAN) and the change $change"
}

# rules
set reach_um 25.0
set reach [expr {round($reach_um * $dbu)}]
set minimum_share 1.0
set minimum_flops 16

# plan
set kinds {}
set plan {}
set clusters {}
foreach line $plan_lines {
  if {[regexp {^radius (\S+)$} $line -> radius]} {
    if {$radius > $reach_um} {
      miss "plan radius $radius um exceeds the $reach_um um rule"
    }
  } elseif {[regexp {^kinds (.+)$} $line -> kinds]} {
  } elseif {[regexp {^spare (c\d+) (\w+) (\S+) (\S+) (-?\d+) (-?\d+) (\S+)$} $line -> cluster kind name master x y orient]} {
    lappend plan [list $cluster $kind $name $master $x $y $orient]
    if {$cluster ni $clusters} {
      lappend clusters $cluster
    }
  } elseif {[string trim $line] ne ""} {
    puts "SPARES FAIL $level: unparsed plan line '$line'"
    exit 1
  }
}
if {![llength $plan] || ![llength $kinds]} {
  puts "SPARES FAIL $level: the plan lists no spares or no kinds"
  exit 1
}

# Change file. For each pin the file connects or disconnects, the last line that does
# so, the output pins whose nets it hands to other pins, and its moves in order.
set actions [dict create]
set feeds [dict create]
set moves {}
set references {}
set number 0
foreach line $change_lines {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} {
    continue
  }
  set shape [lindex $words 0]
  if {$shape eq "new"} {
    set shape [join [lrange $words 0 1] " "]
  }
  switch -- $shape/[llength $words] {
    "new net/3" {
    }
    connect/3 {
      lassign $words - pin target
      dict set actions $pin [list connect $target $number]
      if {[string match net:* $target]} {
        dict set feeds [string range $target 4 end] $number
      }
      lappend references $pin $target
    }
    tap/3 {
      lappend references {*}[lrange $words 1 2]
    }
    disconnect/2 {
      set pin [lindex $words 1]
      dict set actions $pin [list disconnect "" $number]
      lappend references $pin
    }
    move/3 -
    move/4 {
      lassign $words - from to cone
      lappend moves [list $from $to $number]
      if {[string match net:* $to]} {
        dict set feeds [string range $to 4 end] $number
      }
      lappend references $from $to $cone
    }
    default {
      puts "SPARES FAIL $level: unparsed line $number of $change: '[string trim $line]'"
      exit 1
    }
  }
}
set used {}
foreach reference $references {
  regsub {^(net|cone):} $reference "" reference
  if {[regexp {^(spare_c\d+_\w+)/\w+$} $reference -> name] && $name ni $used} {
    lappend used $name
  }
}

# a kind of the plan's list covers its numbered cells, such as inv for inv0 and inv1
proc is_kind {member kind} {
  return [regexp "^$kind\\d*\$" $member]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}
proc is_input {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}}]
}
proc is_output {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}}]
}

# Source of a net, back through buffers and inverters to a port. Returns the port and the
# number of inversions, or a reason why the trace stopped.
proc trace_back {net} {
  set inversions 0
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      return [list "" 0 "no net"]
    }
    if {[$net getName] in $seen} {
      return [list "" 0 "a loop at [clean [$net getName]]"]
    }
    lappend seen [$net getName]
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[is_output $iterm]} {
        lappend drivers [list pin $iterm]
      }
    }
    if {[llength $drivers] != 1} {
      return [list "" 0 "[llength $drivers] drivers on [clean [$net getName]]"]
    }
    lassign [lindex $drivers 0] type driver
    if {$type eq "port"} {
      return [list $driver $inversions ""]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list "" 0 "[[$inst getMaster] getName] [clean [$inst getName]] drives [clean [$net getName]]"]
    }
    if {[is_inverter $inst]} {
      incr inversions
    }
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {[is_input $iterm]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
}

# Loads of a scan output, forward through buffers and delay cells. Returns the scan inputs
# reached and the loads that are not on a scan path.
proc trace_scan {net} {
  set reached {}
  set stray {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
        lappend reached "port [$bterm getName]"
      } else {
        lappend stray "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![is_input $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend reached "[clean [$inst getName]]/SI"
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          lappend stray "[clean [$inst getName]]/$pin, a $master without load"
        } else {
          lappend pending [$output getNet]
        }
      } else {
        lappend stray "[clean [$inst getName]]/$pin ($master)"
      }
    }
  }
  return [list $reached $stray]
}

# A pin as the change file writes it, with the RTL name of its instance. A register
# carries the suffix that synthesis adds after a dollar sign.
set pins_found [dict create]
proc find_iterm {reference} {
  if {[dict exists $::pins_found $reference]} {
    return [dict get $::pins_found $reference]
  }
  set iterm "NULL"
  if {[regexp {^(.+)/([^/]+)$} $reference -> name pin]} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      set found {}
      foreach candidate [$::block getInsts] {
        if {[string first "$name\$" [clean [$candidate getName]]] == 0} {
          lappend found $candidate
        }
      }
      if {[llength $found] == 1} {
        set inst [lindex $found 0]
      }
    }
    set steps [split $pin <]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [lindex $steps 0]]
    }
    # a pin path steps back through the gate that drives each net
    foreach step [lrange $steps 1 end] {
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        set iterm "NULL"
        break
      }
      set drivers [lmap candidate [[$iterm getNet] getITerms] {
        expr {[is_output $candidate] ? $candidate : [continue]}
      }]
      if {[llength $drivers] != 1} {
        set iterm "NULL"
        break
      }
      if {$step eq ""} {
        set iterm [lindex $drivers 0]
      } else {
        set iterm [[[lindex $drivers 0] getInst] findITerm $step]
      }
    }
  }
  if {$iterm eq "NULL"} {
    miss "the change names $reference, which the layout does not hold"
  }
  dict set ::pins_found $reference $iterm
  return $iterm
}

# The net that a change's NET names on the changed layout, or "" where it is open: an
# existing net named by a load pin or by a pin that a later line moves elsewhere.
proc named_net {target number} {
  if {![string match net:* $target]} {
    return $target
  }
  set reference [string range $target 4 end]
  if {[dict exists $::actions $reference] && [lindex [dict get $::actions $reference] 2] > $number} {
    return ""
  }
  set iterm [find_iterm $reference]
  if {$iterm eq "NULL" || ![is_output $iterm] || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [clean [[$iterm getNet] getName]]
}

proc describe {net} {
  if {$net eq "NULL"} {
    return "no net"
  }
  return "net [clean [$net getName]]"
}

# A spare that the change names: each pin it names must be on the net the file gives,
# and every other pin stays as released.
proc check_used {inst kind cluster tie_net} {
  set name [$inst getName]
  set states {}
  foreach iterm [$inst getITerms] {
    if {![is_input $iterm] && ![is_output $iterm]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set on [describe $net]
    lappend states "$pin on [expr {$net eq "NULL" ? "no net" : [clean [$net getName]]}]"
    lassign [expr {[dict exists $::actions $name/$pin] ? [dict get $::actions $name/$pin] : {}}] verb target number

    # the scan input stays on its chain
    if {[is_kind $kind flop] && $pin eq "SI" && $verb eq ""} {
      continue
    }
    if {[is_kind $kind flop] && $pin in {CLK SE} && $verb eq ""} {
      set port [dict get {CLK core_clk SE scan_en} $pin]
      lassign [trace_back $net] source inversions reason
      if {$source eq ""} {
        miss "flop $name/$pin does not trace back to $port: $reason"
      } elseif {$source ne $port} {
        miss "flop $name/$pin traces back to $source, not $port"
      } elseif {$inversions % 2} {
        miss "flop $name/$pin is $port through $inversions inverters"
      }
      continue
    }

    if {[is_input $iterm]} {
      if {$verb eq "connect"} {
        if {$net eq "NULL" || $net eq $tie_net} {
          miss "input $name/$pin is on $on, though the change connects it to $target"
          continue
        }
        # a later move can take the pin with the other loads of its net
        set expected [list [named_net $target $number]]
        foreach move $::moves {
          lassign $move from to line
          if {$line > $number} {
            lappend expected [named_net $to $line]
          }
        }
        if {"" ni $expected && [clean [$net getName]] ni $expected} {
          miss "input $name/$pin is on $on, not on [lindex $expected 0] as the change connects it to $target"
        }
      } elseif {$tie_net eq "NULL" || $net ne $tie_net} {
        if {$verb eq "disconnect"} {
          miss "input $name/$pin is on $on, though the change disconnects it"
        } else {
          miss "input $name/$pin is on $on, not the tie net of $cluster"
        }
      }
      continue
    }

    set loads 0
    if {$net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {[is_kind $kind flop] && $pin eq "QN" && $verb eq ""} {
      lassign [trace_scan $net] reached stray
      if {![llength $reached]} {
        miss "flop $name/QN reaches no scan input"
      }
      if {![dict exists $::feeds $name/$pin]} {
        foreach load $stray {
          miss "flop $name/QN reaches $load, off the scan chain"
        }
      }
    } elseif {$verb eq "connect" || [dict exists $::feeds $name/$pin]} {
      if {!$loads} {
        miss "output $name/$pin is on $on and drives nothing, though the change uses it"
      } elseif {$verb eq "connect" && ![string match net:* $target] && [clean [$net getName]] ne $target} {
        miss "output $name/$pin is on $on, not on $target as the change connects it"
      }
    } elseif {$loads} {
      miss "output $name/$pin is loaded: $on drives $loads pins, though the change [expr {$verb eq "" ? "does not name it" : "disconnects it"}]"
    }
  }
  puts "USED $cluster $name [[$inst getMaster] getName]: [join $states {, }]"
}

# presence, master, place and status
set spare_cells 0
set spare_ties 0
set spare_flops 0
set present {}
set planned {}
foreach entry $plan {
  lassign $entry cluster kind name master x y orient
  lappend planned $name
  set current $name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss "spare $name ($master) is missing"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    miss "spare $name is a [[$inst getMaster] getName], not the planned $master"
    continue
  }
  lassign [$inst getLocation] at_x at_y
  if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
    miss [format "spare %s at (%.3f, %.3f) %s, planned at (%.3f, %.3f) %s" $name [expr {double($at_x) / $dbu}] \
      [expr {double($at_y) / $dbu}] [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    miss "spare $name is [$inst getPlacementStatus], not fixed"
  }
  dict lappend present $cluster [list $kind $inst]
  if {$kind eq "tie"} {
    incr spare_ties
  } else {
    incr spare_cells
  }
  if {[is_kind $kind flop]} {
    incr spare_flops
  }
}
set current ""
foreach name $used {
  if {$name ni $planned} {
    miss "the change names $name, which the plan does not list"
  }
}

# ties, loads and the scan flops, a cluster at a time
foreach cluster $clusters {
  if {![dict exists $present $cluster]} {
    continue
  }
  set members [dict get $present $cluster]
  set names [lmap member $members {[lindex $member 1] getName}]
  set current spare_${cluster}_tie
  set tie_net "NULL"
  foreach member $members {
    lassign $member kind inst
    if {$kind eq "tie"} {
      set tie_net [[$inst findITerm L] getNet]
      if {$tie_net eq "NULL"} {
        miss "tie spare_${cluster}_tie drives no net"
      }
    }
  }

  # the tie net, driven by the tie alone and loading this cluster's spares alone
  if {$tie_net ne "NULL"} {
    set tie_name [clean [$tie_net getName]]
    if {[llength [$tie_net getBTerms]]} {
      miss "tie net $tie_name reaches port [[lindex [$tie_net getBTerms] 0] getName]"
    }
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      set pin "[clean [$inst getName]]/[[$iterm getMTerm] getName]"
      if {[is_output $iterm]} {
        if {[$inst getName] ne "spare_${cluster}_tie"} {
          miss "tie net $tie_name has a second driver $pin"
        }
      } elseif {[$inst getName] ni $names} {
        miss "tie net $tie_name loads $pin, outside cluster $cluster"
      }
    }
  }

  foreach member $members {
    lassign $member kind inst
    set name [$inst getName]
    set current $name
    if {$kind eq "tie"} {
      continue
    }
    if {$name in $used} {
      check_used $inst $kind $cluster $tie_net
      continue
    }

    if {[is_kind $kind flop]} {
      set d [$inst findITerm D]
      if {$tie_net eq "NULL" || [$d getNet] ne $tie_net} {
        miss "flop $name/D is not on the tie net of $cluster"
      }
      foreach {pin port} {CLK core_clk SE scan_en} {
        lassign [trace_back [[$inst findITerm $pin] getNet]] source inversions reason
        if {$source eq ""} {
          miss "flop $name/$pin does not trace back to $port: $reason"
        } elseif {$source ne $port} {
          miss "flop $name/$pin traces back to $source, not $port"
        } elseif {$inversions % 2} {
          miss "flop $name/$pin is $port through $inversions inverters"
        }
      }
      set qn [[$inst findITerm QN] getNet]
      if {$qn eq "NULL"} {
        miss "flop $name/QN has no net, so it is on no scan chain"
        continue
      }
      lassign [trace_scan $qn] reached stray
      foreach load $stray {
        miss "flop $name/QN reaches $load, off the scan chain"
      }
      if {![llength $reached]} {
        miss "flop $name/QN reaches no scan input"
      }
      continue
    }

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[is_input $iterm]} {
        if {$tie_net eq "NULL" || [$iterm getNet] ne $tie_net} {
          set net [$iterm getNet]
          set on [expr {$net eq "NULL" ? "no net" : "net [clean [$net getName]]"}]
          miss "input $name/$pin is on $on, not the tie net of $cluster"
        }
      } elseif {[is_output $iterm]} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads} {
          set first ""
          foreach other [$net getITerms] {
            if {$other ne $iterm} {
              set first "[clean [[$other getInst] getName]]/[[$other getMTerm] getName]"
              break
            }
          }
          if {$first eq ""} {
            set first "port [[lindex [$net getBTerms] 0] getName]"
          }
          set more [expr {$loads > 1 ? " and [expr {$loads - 1}] more" : ""}]
          miss "output $name/$pin is loaded: net [clean [$net getName]] drives $first$more"
        }
      }
    }
  }
}

set current ""

# free stock by cell, the cluster ties left out
set free {}
set stock [dict create]
foreach entry $plan {
  lassign $entry cluster kind name master
  if {$name ni $used && ![dict exists $faulty $name] && [$block findInst $name] ne "NULL"} {
    lappend free $name
  }
  if {$change ne "" && $kind ne "tie"} {
    lassign [expr {[dict exists $stock $master] ? [dict get $stock $master] : {0 0}}] spare_free spare_total
    dict set stock $master [list [expr {$spare_free + ($name in $free)}] [expr {$spare_total + 1}]]
  }
}
dict for {master counts} $stock {
  puts "STOCK $level $master: [lindex $counts 0] of [lindex $counts 1] free"
}

# amount, against every placed standard cell but fill, decap and taps, the spares included
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED}} {
    incr placed
  }
}
set share [expr {$placed ? 100.0 * $spare_cells / $placed : 0.0}]
if {$change eq ""} {
  if {$share < $minimum_share} {
    miss [format "spare share %.2f %% of %d placed standard cells, below %.0f %%" $share $placed $minimum_share]
  }
  if {$spare_flops < $minimum_flops} {
    miss "$spare_flops spare flops, below $minimum_flops"
  }
}

# Reach of each complete cluster. The largest Manhattan distance from a point to a set of
# centres is the largest of four distances in the rotated axes u = x + y and v = x - y,
# so each cluster is kept as those four extremes. On a changed layout a cluster is
# complete while every spare of it is free, and the spread is reported, not judged.
set complete {}
foreach cluster $clusters {
  if {![dict exists $present $cluster]} {
    if {$change eq ""} {
      miss "cluster $cluster has none of its cells"
    }
    continue
  }
  set held {}
  set extremes {1e18 -1e18 1e18 -1e18}
  set box {1e18 1e18 -1e18 -1e18}
  foreach member [dict get $present $cluster] {
    lassign $member kind inst
    lappend held $kind
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2.0}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2.0}]
    lassign $extremes u_low u_high v_low v_high
    set extremes [list [expr {min($u_low, $x + $y)}] [expr {max($u_high, $x + $y)}] \
      [expr {min($v_low, $x - $y)}] [expr {max($v_high, $x - $y)}]]
    lassign $box x_low y_low x_high y_high
    set box [list [expr {min($x_low, $x)}] [expr {min($y_low, $y)}] [expr {max($x_high, $x)}] [expr {max($y_high, $y)}]]
  }
  set lacking {}
  foreach kind $kinds {
    set found 0
    foreach member $held {
      if {[is_kind $member $kind]} {
        set found 1
      }
    }
    if {!$found} {
      lappend lacking $kind
    }
  }
  if {$change ne ""} {
    set whole 1
    foreach entry $plan {
      if {[lindex $entry 0] eq $cluster && [lindex $entry 2] ni $free} {
        set whole 0
      }
    }
    if {!$whole} {
      continue
    }
  } elseif {[llength $lacking]} {
    miss "cluster $cluster lacks [join $lacking {, }], so it counts for no row position"
    continue
  }
  dict set complete $cluster [list $extremes $box]
}

proc distance {extremes x y} {
  lassign $extremes u_low u_high v_low v_high
  set u [expr {$x + $y}]
  set v [expr {$x - $y}]
  return [expr {max($u - $u_low, $u_high - $u, $v - $v_low, $v_high - $v)}]
}

# Clusters are filed in 10 um bins under every bin that their reach can touch, so that a
# position looks at its own bin first and at all clusters only when none there reaches it.
set bin [expr {10 * $dbu}]
set bins [dict create]
dict for {cluster data} $complete {
  lassign [lindex $data 1] x_low y_low x_high y_high
  for {set column [expr {int(floor(($x_low - $reach) / $bin))}]} {$column <= int(floor(($x_high + $reach) / $bin))} {incr column} {
    for {set row [expr {int(floor(($y_low - $reach) / $bin))}]} {$row <= int(floor(($y_high + $reach) / $bin))} {incr row} {
      dict lappend bins "$column $row" $cluster
    }
  }
}

set step $dbu
set positions 0
set uncovered 0
set worst -1
set worst_at {- - - -}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set row_misses 0
  set row_worst 0
  set row_first ""
  set row_last ""
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
    incr positions
    set key "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]"
    set best 1e18
    set nearest ""
    if {[dict exists $bins $key]} {
      foreach cluster [dict get $bins $key] {
        set here [distance [lindex [dict get $complete $cluster] 0] $x $y]
        if {$here < $best} {
          set best $here
          set nearest $cluster
        }
      }
    }
    if {$best > $reach} {
      dict for {cluster data} $complete {
        set here [distance [lindex $data 0] $x $y]
        if {$here < $best} {
          set best $here
          set nearest $cluster
        }
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_at [list [um $x] [um $y] [$row getName] $nearest]
    }
    if {$best > $reach} {
      incr uncovered
      incr row_misses
      if {$row_first eq ""} {
        set row_first $x
      }
      set row_last $x
      set row_worst [expr {max($row_worst, $best)}]
    }
  }
  if {$row_misses && $change eq ""} {
    miss "spread: $row_misses positions of [$row getName] (y [um $y]) from x [um $row_first] to [um $row_last]\
      are beyond $reach_um um, the farthest [um $row_worst] um"
  }
}
if {!$positions} {
  miss "spread: the layout has no rows"
}

if {$change ne ""} {
  if {![dict size $complete]} {
    set worst_at {- - - -}
  }
  set figures [format "the change uses %d spares, %d of %d spares and cluster ties free, %d of %d clusters complete,\
    share %.2f %% of %d placed standard cells, worst row position %s um at (%s, %s) in %s from %s,\
    %d of %d positions beyond %.0f um (spread and amount reported, not judged)" [llength $used] [llength $free] \
    [llength $plan] [dict size $complete] [llength $clusters] $share $placed [um $worst] {*}$worst_at $uncovered \
    $positions $reach_um]
  if {$failures} {
    puts "SPARES FAIL $level: $failures misses, $figures"
    exit 1
  }
  puts "SPARES PASS $level: $figures"
  exit 0
}
set figures [format "%d clusters, %d spares and %d cluster ties, %d spare flops, share %.2f %% of %d placed standard cells\
  (ties left out of the share, spares and ties counted in the base), worst row position %s um at (%s, %s) in %s from %s,\
  %d of %d positions beyond %.0f um" [llength $clusters] $spare_cells $spare_ties $spare_flops $share $placed \
  [um $worst] {*}$worst_at $uncovered $positions $reach_um]
if {$failures} {
  puts "SPARES FAIL $level: $failures misses, $figures"
  exit 1
}
puts "SPARES PASS $level: $figures"
exit 0
