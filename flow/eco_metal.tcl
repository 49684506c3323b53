set step $::env(ECO_STEP)
set eco_dir $::env(ECO_DIR)
set eco_layers $::env(ECO_LAYERS)
set started [clock milliseconds]
file mkdir $eco_dir/reports

proc fail {message} {
  puts "FLOW-FAIL $message"
  exit 1
}

proc note {text} {
  puts $text
  set stream [open $::eco_dir/reports/eco.summary a]
  puts $stream $text
  close $stream
}

proc plain {name} {
  string map {\\ ""} $name
}

# an instance by its name as the RTL or the change file writes it; a register
# carries the synthesis cell suffix after a dollar sign
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  set escaped [string map {[ \\[ ] \\]} $name]
  set inst [$block findInst $escaped]
  if {$inst ne "NULL"} {
    return $inst
  }
  set found {}
  foreach candidate [$block getInsts] {
    set candidate_name [plain [$candidate getName]]
    if {[string first "$name\$" $candidate_name] == 0} {
      lappend found $candidate
    }
  }
  if {[llength $found] != 1} {
    fail "instance $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# INSTANCE/PIN<PIN2<PIN3 steps back from the pin to the gate that drives its net and
# takes that gate's PIN2, and so on, to name a pin of a gate that synthesis named; a
# closing < names the output of the last gate reached
proc find_iterm {reference} {
  if {![regexp {^(.+)/([^/]+)$} $reference -> inst_name pins]} {
    fail "$reference is not INSTANCE/PIN"
  }
  set steps [split $pins <]
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm [lindex $steps 0]]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] ([[$inst getMaster] getName]) has no pin [lindex $steps 0]"
  }
  foreach pin [lrange $steps 1 end] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$reference: [iterm_name $iterm] is on no net"
    }
    set drivers [lmap candidate [$net getITerms] {
      expr {[$candidate isOutputSignal] ? $candidate : [continue]}
    }]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]]} {
      fail "$reference: [$net getName] has no single gate driving it"
    }
    set inst [[lindex $drivers 0] getInst]
    if {$pin eq ""} {
      set iterm [lindex $drivers 0]
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      fail "$reference: [$inst getName] ([[$inst getMaster] getName]) has no input $pin"
    }
  }
  return $iterm
}

proc iterm_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# edit step
if {$step eq "edit"} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_db $::env(ECO_START)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  file delete $eco_dir/reports/eco.summary

  # pins that each existing net loses and gains, and the nets made here
  set removed [dict create]
  set added [dict create]
  set created {}
  set held_flags {}
  set tap_pins [dict create]

  proc release {object} {
    if {[$object isDoNotTouch]} {
      lappend ::held_flags $object
      $object setDoNotTouch 0
    }
  }

  proc net_of {reference} {
    set block [ord::get_db_block]
    if {[string match net:* $reference]} {
      set net [[find_iterm [string range $reference 4 end]] getNet]
      if {$net eq "NULL"} {
        fail "$reference is on no net"
      }
      return $net
    }
    set net [$block findNet $reference]
    if {$net eq "NULL" || [lsearch -exact $::created [$net getName]] < 0} {
      fail "$reference is neither net:INSTANCE/PIN nor a net made by 'new net'"
    }
    return $net
  }

  proc detach {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return
    }
    release $net
    release [$iterm getInst]
    $iterm disconnect
    if {[lsearch -exact $::created [$net getName]] < 0} {
      dict lappend ::removed [$net getName] $iterm
    }
  }

  proc attach {iterm net} {
    release $net
    release [$iterm getInst]
    $iterm connect $net
    if {[lsearch -exact $::created [$net getName]] < 0} {
      dict lappend ::added [$net getName] $iterm
    }
  }

  # a spare input that is let go returns to its cluster's tie
  proc park {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^(spare_c\d+)_} [$inst getName] -> cluster] || ![$iterm isInputSignal]} {
      return
    }
    set low [[ord::get_db_block] findNet ${cluster}_low]
    if {$low eq "NULL"} {
      fail "no tie net for [iterm_name $iterm]"
    }
    attach $iterm $low
  }

  # combinational fan-in of a pin, up to registers, macros and ports
  proc fanin_cone {iterm} {
    set cone {}
    set seen [dict create]
    set queue {}
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && ![is_sequential [$driver getInst]]} {
        lappend queue [$driver getInst]
      }
    }
    while {[llength $queue]} {
      set inst [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach driver [[$input getNet] getITerms] {
          if {[$driver isOutputSignal] && ![is_sequential [$driver getInst]]} {
            lappend queue [$driver getInst]
          }
        }
      }
    }
    return $cone
  }

  # A load moved within a cone must feed nothing but that cone's end, or the move
  # would change other logic too.
  proc feeds_only {inst endpoint} {
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach output [$current getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$output getNet] getBTerms]]} {
          return 0
        }
        foreach load [[$output getNet] getITerms] {
          if {$load eq $output || [$load isOutputSignal]} {
            continue
          }
          if {$load eq $endpoint} {
            continue
          }
          if {[is_sequential [$load getInst]]} {
            return 0
          }
          lappend queue [$load getInst]
        }
      }
    }
    return 1
  }

  # change file
  set stream [open $::env(ECO_CHANGE)]
  set number 0
  foreach line [split [read $stream] "\n"] {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -glob -- [join [lrange $words 0 1] " "] {
      "new net" {
        set name [lindex $words 2]
        if {[llength $words] != 3 || [$block findNet $name] ne "NULL"} {
          fail "line $number: 'new net' needs a name that is not in use"
        }
        odb::dbNet_create $block $name
        lappend created $name
        note "new net $name"
      }
      "connect *" {
        if {[llength $words] != 3} {
          fail "line $number: connect INSTANCE/PIN NET"
        }
        set iterm [find_iterm [lindex $words 1]]
        set net [net_of [lindex $words 2]]
        detach $iterm
        attach $iterm $net
        note "connect [iterm_name $iterm] [$net getName]"
      }
      "tap *" {
        if {[llength $words] != 3} {
          fail "line $number: tap NET INSTANCE/PIN"
        }
        set net [net_of [lindex $words 1]]
        set iterm [find_iterm [lindex $words 2]]
        if {[$iterm getNet] ne $net} {
          fail "line $number: [iterm_name $iterm] is not on [$net getName]"
        }
        dict set tap_pins [$net getName] $iterm
        note "tap [$net getName] at [iterm_name $iterm], as written"
      }
      "disconnect *" {
        if {[llength $words] != 2} {
          fail "line $number: disconnect INSTANCE/PIN"
        }
        set iterm [find_iterm [lindex $words 1]]
        detach $iterm
        park $iterm
        note "disconnect [iterm_name $iterm]"
      }
      "move *" {
        if {[llength $words] ni {3 4}} {
          fail "line $number: move NET NET \[cone:INSTANCE/PIN\]"
        }
        set from [net_of [lindex $words 1]]
        set to [net_of [lindex $words 2]]
        set loads {}
        foreach iterm [$from getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        if {[llength $words] == 4} {
          set cone_option [lindex $words 3]
          if {![string match cone:* $cone_option]} {
            fail "line $number: $cone_option is not cone:INSTANCE/PIN"
          }
          set endpoint [find_iterm [string range $cone_option 5 end]]
          set cone [fanin_cone $endpoint]
          set loads [lmap iterm $loads {
            expr {[lsearch -exact $cone [$iterm getInst]] >= 0 ? $iterm : [continue]}
          }]
          foreach iterm $loads {
            if {![feeds_only [$iterm getInst] $endpoint]} {
              fail "line $number: [[$iterm getInst] getName] feeds more than [iterm_name $endpoint]"
            }
          }
        }
        if {![llength $loads]} {
          fail "line $number: no load of [$from getName] to move"
        }
        foreach iterm $loads {
          detach $iterm
          attach $iterm $to
          note "move [iterm_name $iterm] [$from getName] -> [$to getName]"
        }
      }
      default {
        fail "line $number: cannot read '$line'"
      }
    }
  }
  close $stream

  # the flags that the edits needed are set again
  foreach object $held_flags {
    $object setDoNotTouch 1
  }

  # every touched or new net has one driver, and every net that has loads is driven
  foreach name [lsort -unique [concat $created [dict keys $removed] [dict keys $added]]] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
      fail "net $name has $drivers drivers and $loads loads"
    }
  }

  # Wire that led only to a pin that left its net is cut back to the rest of the
  # net's tree, so that what stays is not routed again.
  proc pin_boxes {net iterms} {
    set boxes [iterm_boxes $iterms]
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    return $boxes
  }

  proc iterm_boxes {iterms} {
    set boxes {}
    foreach iterm $iterms {
      set transform [[$iterm getInst] getTransform]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL"} {
            continue
          }
          set rect [$box getBox]
          $transform apply $rect
          lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    return $boxes
  }

  proc on_boxes {node boxes} {
    lassign $node layer x y
    foreach box $boxes {
      lassign $box box_layer x0 y0 x1 y1
      if {$box_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 1
      }
    }
    return 0
  }

  # the wire as single items: a segment, a via or a patch each
  proc decode_items {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    set layer ""
    set rule ""
    set last ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      switch -- $opcode \
        $odb::dbWireDecoder_PATH {
          set layer [[$decoder getLayer] getName]
          set type [$decoder getWireType]
          set last ""
        } \
        $odb::dbWireDecoder_POINT {
          set point [$decoder getPoint]
          if {$last ne ""} {
            lappend items [list segment $layer $type $rule $last {} $point {}]
          }
          set last $point
          set last_ext {}
        } \
        $odb::dbWireDecoder_POINT_EXT {
          lassign [$decoder getPoint_ext] x y ext
          if {$last ne ""} {
            lappend items [list segment $layer $type $rule $last $last_ext [list $x $y] $ext]
          }
          set last [list $x $y]
          set last_ext $ext
        } \
        $odb::dbWireDecoder_TECH_VIA {
          set via [$decoder getTechVia]
          lappend items [list via [[$via getBottomLayer] getName] $type $rule $last [$via getName] \
            [[$via getTopLayer] getName] tech]
          set layer [[$via getTopLayer] getName]
        } \
        $odb::dbWireDecoder_VIA {
          set via [$decoder getVia]
          lappend items [list via [[$via getBottomLayer] getName] $type $rule $last [$via getName] \
            [[$via getTopLayer] getName] block]
          set layer [[$via getTopLayer] getName]
        } \
        $odb::dbWireDecoder_RECT {
          lappend items [list rect $layer $type $rule $last [$decoder getRect]]
        } \
        $odb::dbWireDecoder_RULE {
          set rule [[$decoder getRule] getName]
        } \
        $odb::dbWireDecoder_ITERM - \
        $odb::dbWireDecoder_BTERM {
        } \
        default {
          fail "net [[$wire getNet] getName]: wire opcode $opcode is not handled"
        }
    }
    return $items
  }

  proc encode_items {wire items} {
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
      lassign $item kind layer type rule point
      set layer [$tech findLayer $layer]
      if {$rule ne ""} {
        $encoder newPath $layer $type [$block findNonDefaultRule $rule]
      } else {
        $encoder newPath $layer $type
      }
      switch $kind {
        segment {
          lassign $item - - - - first first_ext second second_ext
          $encoder addPoint {*}$first {*}$first_ext
          $encoder addPoint {*}$second {*}$second_ext
        }
        via {
          $encoder addPoint {*}$point
          set name [lindex $item 5]
          if {[lindex $item 7] eq "tech"} {
            $encoder addTechVia [$tech findVia $name]
          } else {
            $encoder addVia [$block findVia $name]
          }
        }
        rect {
          $encoder addPoint {*}$point
          $encoder addRect {*}[lindex $item 5]
        }
      }
    }
    $encoder end
  }

  proc root {parent_name node} {
    upvar $parent_name parent
    while {[dict get $parent $node] ne $node} {
      set node [dict get $parent $node]
    }
    return $node
  }

  proc node_key {layer point} {
    return [list $layer {*}$point]
  }

  proc trim {net lost gained} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return 0
    }
    set old_pins [lmap iterm [$net getITerms] {expr {[lsearch -exact $gained $iterm] < 0 ? $iterm : [continue]}}]
    set kept_boxes [pin_boxes $net $old_pins]
    set pins [expr {[llength $old_pins] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
      odb::dbWire_destroy $wire
      return 1
    }
    set lost_boxes [iterm_boxes $lost]
    set items [decode_items $wire]

    # nodes, and the segments cut at every node that lies on them
    set nodes [dict create]
    foreach item $items {
      lassign $item kind layer - - point
      switch $kind {
        segment {
          dict set nodes [node_key $layer [lindex $item 4]] 1
          dict set nodes [node_key $layer [lindex $item 6]] 1
        }
        via {
          dict set nodes [node_key $layer $point] 1
          dict set nodes [node_key [lindex $item 6] $point] 1
        }
      }
    }
    set edges {}
    set parts {}
    set index 0
    foreach item $items {
      lassign $item kind layer - - point
      if {$kind eq "segment"} {
        lassign [lindex $item 4] x0 y0
        lassign [lindex $item 6] x1 y1
        set inner {}
        foreach node [dict keys $nodes] {
          lassign $node node_layer x y
          if {$node_layer eq $layer && $x >= min($x0, $x1) && $x <= max($x0, $x1)
              && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
            lappend inner [list [expr {abs($x - $x0) + abs($y - $y0)}] $node]
          }
        }
        set inner [lmap entry [lsort -integer -index 0 $inner] {lindex $entry 1}]
        set pieces {}
        for {set i 0} {$i < [llength $inner] - 1} {incr i} {
          lappend pieces [llength $edges]
          lappend edges [list [lindex $inner $i] [lindex $inner [expr {$i + 1}]]]
        }
        lappend parts $pieces
      } elseif {$kind eq "via"} {
        lappend parts [llength $edges]
        lappend edges [list [node_key $layer $point] [node_key [lindex $item 6] $point]]
      } else {
        lappend parts {}
      }
      incr index
    }

    # leaves are cut back from the lost pins; a leaf that the router left elsewhere stays
    set degree [dict create]
    set incident [dict create]
    set index 0
    foreach edge $edges {
      foreach node $edge {
        dict incr degree $node
        dict lappend incident $node $index
      }
      incr index
    }
    set alive [lrepeat [llength $edges] 1]
    set queue {}
    dict for {node count} $degree {
      if {$count == 1 && ![on_boxes $node $kept_boxes] && [on_boxes $node $lost_boxes]} {
        lappend queue $node
      }
    }
    set protected [dict create]
    dict for {node count} $degree {
      if {$count == 1 && ![on_boxes $node $lost_boxes]} {
        dict set protected $node 1
      }
    }
    # The cut stops one piece short of where the wire climbs to a held layer, whose shapes stay
    # as released; a via left alone on its lower metal would break the minimum area.
    set held_level [[[[ord::get_db] getTech] findLayer [lindex [split $::eco_layers -] 1]] getRoutingLevel]
    while {[llength $queue]} {
      set node [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict get $degree $node] != 1 || [dict exists $protected $node] || [on_boxes $node $kept_boxes]} {
        continue
      }
      set climbs 0
      foreach edge_index [dict get $incident $node] {
        if {![lindex $alive $edge_index]} {
          continue
        }
        foreach end [lindex $edges $edge_index] {
          foreach next [dict get $incident $end] {
            if {![lindex $alive $next]} {
              continue
            }
            foreach far [lindex $edges $next] {
              if {[[[[ord::get_db] getTech] findLayer [lindex $far 0]] getRoutingLevel] > $held_level} {
                set climbs 1
              }
            }
          }
        }
      }
      if {$climbs} {
        continue
      }
      foreach edge_index [dict get $incident $node] {
        if {![lindex $alive $edge_index]} {
          continue
        }
        lset alive $edge_index 0
        foreach end [lindex $edges $edge_index] {
          dict incr degree $end -1
          if {$end ne $node && [dict get $degree $end] == 1} {
            lappend queue $end
          }
        }
      }
    }

    # the items that stay, segments split where a piece of them went
    set kept {}
    set cut 0
    set index 0
    foreach item $items {
      lassign $item kind layer - - point
      set pieces [lindex $parts $index]
      incr index
      switch $kind {
        segment {
          set live [lmap piece $pieces {lindex $alive $piece}]
          if {[lsearch -exact $live 0] < 0} {
            lappend kept $item
            continue
          }
          incr cut
          set run {}
          foreach piece $pieces state $live {
            if {$state} {
              lappend run $piece
            }
            if {(!$state || $piece eq [lindex $pieces end]) && [llength $run]} {
              set first [lrange [lindex [lindex $edges [lindex $run 0]] 0] 1 2]
              set last [lrange [lindex [lindex $edges [lindex $run end]] 1] 1 2]
              lappend kept [lreplace $item 4 7 $first {} $last {}]
              set run {}
            }
          }
        }
        via {
          if {[lindex $alive $pieces]} {
            lappend kept $item
          } else {
            incr cut
          }
        }
        rect {
          set anchor [node_key $layer $point]
          if {[dict exists $degree $anchor] && [dict get $degree $anchor] == 0} {
            incr cut
          } else {
            lappend kept $item
          }
        }
      }
    }
    if {!$cut} {
      fail "net [$net getName]: no wire led to [join [lmap iterm $lost {iterm_name $iterm}]]"
    }

    # what stays must still join every pin that the net keeps
    set parent [dict create]
    dict for {node count} $degree {
      dict set parent $node $node
    }
    foreach edge $edges state $alive {
      if {$state} {
        dict set parent [root parent [lindex $edge 0]] [root parent [lindex $edge 1]]
      }
    }
    set pin_roots {}
    foreach iterm $old_pins {
      set roots {}
      set boxes [iterm_boxes [list $iterm]]
      dict for {node count} $degree {
        if {$count > 0 && [on_boxes $node $boxes]} {
          lappend roots [root parent $node]
        }
      }
      lappend pin_roots [lsort -unique $roots]
    }
    set all [lsort -unique [concat {*}$pin_roots]]
    if {[llength $all] != 1 || [lsearch -exact $pin_roots {}] >= 0} {
      fail "net [$net getName]: its wire no longer joins all of its pins once cut back"
    }

    odb::dbWire_destroy $wire
    encode_items [odb::dbWire_create $net] $kept
    return 1
  }

  # A touched net whose wire lies wholly on the change's layers is routed again whole,
  # which gives the router room; one that reaches higher is cut back and tapped.
  set top_level [[$tech findLayer [lindex [split $eco_layers -] 1]] getRoutingLevel]
  set rerouted {}
  foreach name [lsort -unique [concat [dict keys $removed] [dict keys $added]]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set highest 0
    foreach item [decode_items $wire] {
      set layers [list [lindex $item 1]]
      if {[lindex $item 0] eq "via"} {
        lappend layers [lindex $item 6]
      }
      foreach layer $layers {
        set highest [expr {max($highest, [[$tech findLayer $layer] getRoutingLevel])}]
      }
    }
    if {$highest <= $top_level} {
      odb::dbWire_destroy $wire
      dict unset removed $name
      dict unset added $name
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend rerouted $name
        note "reroute $name"
      } else {
        note "unroute $name"
      }
    }
  }

  set trimmed {}
  dict for {name lost} $removed {
    set net [$block findNet $name]
    set still {}
    foreach iterm $lost {
      if {[$iterm getNet] ne $net} {
        lappend still $iterm
      }
    }
    set gained {}
    if {[dict exists $added $name]} {
      set gained [dict get $added $name]
    }
    if {[llength $still] && [trim $net $still $gained]} {
      lappend trimmed $name
      note "cut back $name"
    }
  }

  # Nets made here are routed whole. A net that gains pins is routed as a tap of its
  # own, from its nearest old pin to the new ones, and keeps the wire it has.
  set plan {}
  foreach name [concat $created $rerouted] {
    lappend plan [list $name {} {}]
  }
  dict for {name gained} $added {
    set net [$block findNet $name]
    set gained [lmap iterm $gained {expr {[$iterm getNet] eq $net ? $iterm : [continue]}}]
    if {![llength $gained]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $gained {
      lassign [$iterm getAvgXY] - x y
      incr sum_x [expr {int($x)}]
      incr sum_y [expr {int($y)}]
    }
    set centre_x [expr {$sum_x / [llength $gained]}]
    set centre_y [expr {$sum_y / [llength $gained]}]
    set anchor ""
    set best 1e18
    set candidates [$net getITerms]
    if {[dict exists $tap_pins $name]} {
      set candidates [list [dict get $tap_pins $name]]
    }
    foreach iterm $candidates {
      if {[lsearch -exact $gained $iterm] >= 0} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$distance < $best} {
        set anchor $iterm
        set best $distance
      }
    }
    if {$anchor eq ""} {
      fail "net $name has no old pin to tap"
    }
    lappend plan [list $name [iterm_name $anchor] [lmap iterm $gained {iterm_name $iterm}]]
    note "tap $name at [iterm_name $anchor]"
  }

  set stream [open $eco_dir/eco_plan.tcl w]
  puts $stream [list set eco_plan $plan]
  close $stream
  write_db $eco_dir/eco_edit.odb
  write_def $eco_dir/eco_edit.def
  note [format "edit: %d new nets, %d nets routed again, %d cut back, %d routes planned" [llength $created] \
    [llength $rerouted] [llength $trimmed] [llength $plan]]
}

# route step
# A scratch session from the DEF. Every net but those of the plan becomes special, its
# wires fixed shapes, so the router can move nothing else; the changed nets are routed
# on the layers of the change alone and written out for the splice.
if {$step eq "route"} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  read_def $eco_dir/eco_edit.def
  source $eco_dir/eco_plan.tcl
  set block [ord::get_db_block]

  set routed [dict create]
  set anchors [dict create]
  set tap 0
  foreach entry $eco_plan {
    lassign $entry name anchor gained
    if {$anchor eq ""} {
      dict set routed $name $name
      continue
    }
    set net [odb::dbNet_create $block eco_tap_$tap]
    foreach reference [concat [list $anchor] $gained] {
      set iterm [find_iterm $reference]
      $iterm disconnect
      $iterm connect $net
    }
    set box [[find_iterm $anchor] getBBox]
    dict set anchors $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set routed eco_tap_$tap $name
    incr tap
  }

  set held 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          if {[$shape getTechVia] ne "NULL"} {
            odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
          } else {
            odb::dbSBox_create $swire [$shape getVia] $x $y NONE
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "held nets: $held"

  lassign [split $eco_layers -] bottom top
  set_routing_layers -signal $eco_layers
  global_route -verbose
  detailed_route -output_drc $eco_dir/reports/eco_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top

  # At a tap's old pin the held wire and the tap are two nets here and one in the
  # layout, so markers between them alone, on that pin, are not faults.
  proc real_markers {report} {
    set real 0
    set artifacts 0
    if {![file exists $report]} {
      return 0
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach block [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
      set nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $block] {
        set name [string range $source 4 end]
        expr {[dict exists $::routed $name] ? [dict get $::routed $name] : $name}
      }]]
      set inside 0
      if {[llength $nets] == 1 && [dict exists $::anchors [lindex $nets 0]]
          && [regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $block -> x0 y0 x1 y1]} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        lassign [dict get $::anchors [lindex $nets 0]] ax0 ay0 ax1 ay1
        set inside [expr {$x1 * $dbu >= $ax0 && $x0 * $dbu <= $ax1 && $y1 * $dbu >= $ay0 && $y0 * $dbu <= $ay1}]
      }
      if {$inside} {
        incr artifacts
      } else {
        incr real
        puts "marker: [string trim $block]"
      }
    }
    puts "markers at tapped pins: $artifacts"
    return $real
  }

  set markers [real_markers $eco_dir/reports/eco_route_drc.rpt]
  if {$markers} {
    # a second call goes on from the wires of the first
    detailed_route -output_drc $eco_dir/reports/eco_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    set markers [real_markers $eco_dir/reports/eco_route_drc.rpt]
  }
  if {$markers} {
    fail "the change routes with $markers violations (reports/eco_route_drc.rpt)"
  }

  # each routed net as single items, for the splice
  set decoder [odb::dbWireDecoder]
  set routes {}
  dict for {name target} $routed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      fail "$target was not routed"
    }
    set items {}
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      switch -- $opcode \
        $odb::dbWireDecoder_PATH {
          set layer [[$decoder getLayer] getName]
          set last ""
        } \
        $odb::dbWireDecoder_POINT {
          set point [$decoder getPoint]
          if {$last ne ""} {
            lappend items [list segment $layer $last $point]
          }
          set last $point
        } \
        $odb::dbWireDecoder_TECH_VIA {
          set via [$decoder getTechVia]
          lappend items [list via [[$via getBottomLayer] getName] $last [$via getName]]
          set layer [[$via getTopLayer] getName]
        } \
        $odb::dbWireDecoder_RECT {
          lappend items [list rect $layer $last [$decoder getRect]]
        } \
        $odb::dbWireDecoder_ITERM - \
        $odb::dbWireDecoder_BTERM {
        } \
        default {
          fail "$target: wire opcode $opcode is not handled"
        }
    }
    lappend routes [list $target $items]
    puts "routed $target: [llength $items] items"
  }
  set stream [open $eco_dir/eco_routes.tcl w]
  puts $stream [list set eco_routes $routes]
  close $stream
  note "route: [dict size $routed] nets on $eco_layers, $held held, 0 violations"
}

# splice step
if {$step eq "splice"} {
  source flow/common.tcl
  read_db $eco_dir/eco_edit.odb
  source $eco_dir/eco_routes.tcl
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  foreach route $eco_routes {
    lassign $route name items
    set net [$block findNet $name]
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
      $encoder begin [odb::dbWire_create $net]
    } else {
      $encoder append $wire
    }
    foreach item $items {
      lassign $item kind layer first second
      $encoder newPath [$tech findLayer $layer] ROUTED
      $encoder addPoint {*}$first
      switch $kind {
        segment {
          $encoder addPoint {*}$second
        }
        via {
          $encoder addTechVia [$tech findVia $second]
        }
        rect {
          $encoder addRect {*}$second
        }
      }
    }
    $encoder end
  }
  check_supplies

  # the database and DEF before extraction, which drops the router's patches, and the netlist
  # for the scan shift
  save_stage 5_eco
  write_verilog $eco_dir/[$block getName].v

  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  free_scan_enable
  set_propagated_clock [all_clocks]
  extract_for_timing
  report_stage 5_eco
  note [format "splice: %d nets, setup %.1f ps, hold %.1f ps at the slow corner" [llength $eco_routes] \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

note [format "%s: %.1f s" $step [expr {([clock milliseconds] - $started) / 1000.0}]]
