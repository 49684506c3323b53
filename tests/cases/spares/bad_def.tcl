foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(SPARES_GOOD_DEF)
set block [ord::get_db_block]
set fault $::env(SPARES_FAULT)
set stream [open $::env(SPARES_GOOD_PLAN)]
set plan [split [read -nonewline $stream] "\n"]
close $stream

proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "the good layout has no $name"
  }
  return $inst
}

# the first data input of an ordinary gate on a net with several loads
proc functional_load {} {
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]] || [llength [$net getITerms]] < 3} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getType] eq "CORE" && [regexp {^(NAND|NOR|AND|OR)\d} [$master getName]]
          && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        return $iterm
      }
    }
  }
  error "no functional load found"
}

# On a changed layout: the spares that the change file names, and an inverter of the
# first cluster it uses that it leaves free.
proc named_spares {} {
  set names {}
  set stream [open $::env(SPARES_CHANGE)]
  foreach line [split [read $stream] "\n"] {
    foreach name [regexp -all -inline {spare_c\d+_\w+(?=/)} [regsub {#.*$} $line ""]] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  close $stream
  if {![llength $names]} {
    error "the change file names no spare"
  }
  return $names
}
proc free_inverter {names} {
  regexp {^spare_(c\d+)_} [lindex $names 0] -> cluster
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[regexp "^spare_${cluster}_inv\\d+\$" $name] && $name ni $names} {
      return $inst
    }
  }
  error "cluster $cluster has no inverter that the change leaves free"
}

switch $fault {
  missing {
    odb::dbInst_destroy [spare spare_c01_nand1]
  }
  sparse {
    # every cluster east of the middle of the die, in the layout and in the plan
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set east {}
    foreach inst [$block getInsts] {
      if {[regexp {^spare_(c\d+)_tie$} [$inst getName] -> cluster] && [lindex [$inst getLocation] 0] > $middle} {
        lappend east $cluster
      }
    }
    set removed {}
    foreach inst [$block getInsts] {
      if {[regexp {^spare_(c\d+)_} [$inst getName] -> cluster] && $cluster in $east} {
        lappend removed $inst
      }
    }
    foreach inst $removed {
      odb::dbInst_destroy $inst
    }
    set kept {}
    foreach line $plan {
      if {[lindex $line 0] ne "spare" || [lindex $line 1] ni $east} {
        lappend kept $line
      }
    }
    set plan $kept
    puts "removed [llength $east] clusters"
  }
  clock {
    set flop [spare spare_c01_flop0]
    set clock [$flop findITerm CLK]
    $clock disconnect
    $clock connect [[[spare spare_c01_tie] findITerm L] getNet]
  }
  moved {
    set inst [spare spare_c01_inv0]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus FIRM
  }
  loaded {
    set load [functional_load]
    set output [[spare spare_c01_xor] findITerm Y]
    $output disconnect
    $load disconnect
    set net [odb::dbNet_create $block spare_c01_xor_eco]
    $output connect $net
    $load connect $net
    puts "spare_c01_xor/Y now drives [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  eco_free_input {
    # a free inverter's input taken off the tie onto a net of the change
    set names [named_spares]
    set inverter [free_inverter $names]
    set net "NULL"
    foreach name $names {
      foreach iterm [[spare $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          break
        }
      }
      if {$net ne "NULL"} {
        break
      }
    }
    if {$net eq "NULL"} {
      error "no spare that the change names drives a net"
    }
    set input [$inverter findITerm A]
    $input disconnect
    $input connect $net
    puts "[$inverter getName]/A now loads [$net getName]"
  }
  eco_free_output {
    # a free inverter's output given a load of the design
    set inverter [free_inverter [named_spares]]
    set load [functional_load]
    set output [$inverter findITerm Y]
    $output disconnect
    $load disconnect
    set net [odb::dbNet_create $block [$inverter getName]_eco]
    $output connect $net
    $load connect $net
    puts "[$inverter getName]/Y now drives [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  eco_named_tied {
    # the first spare input that the change connects, put back on its cluster's tie
    set input "NULL"
    set stream [open $::env(SPARES_CHANGE)]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*connect\s+(spare_(c\d+)_\w+)/(\w+)\s} $line -> name cluster pin]} {
        set iterm [[spare $name] findITerm $pin]
        if {[$iterm isInputSignal]} {
          set input $iterm
          break
        }
      }
    }
    close $stream
    if {$input eq "NULL"} {
      error "the change file connects no spare input"
    }
    $input disconnect
    $input connect [[[spare spare_${cluster}_tie] findITerm L] getNet]
    puts "$name/$pin is back on spare_${cluster}_low"
  }
  default {
    error "unknown fault $fault"
  }
}
write_def $::env(SPARES_BAD_DEF)
set stream [open $::env(SPARES_BAD_PLAN) w]
puts $stream [join $plan "\n"]
close $stream
