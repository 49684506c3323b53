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
    # the first data input of an ordinary gate on a net with several loads
    set load ""
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]] || [llength [$net getITerms]] < 3} {
        continue
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "CORE" && [regexp {^(NAND|NOR|AND|OR)\d} [$master getName]]
            && [[$iterm getMTerm] getIoType] eq "INPUT"} {
          set load $iterm
          break
        }
      }
      if {$load ne ""} {
        break
      }
    }
    if {$load eq ""} {
      error "no functional load found"
    }
    set output [[spare spare_c01_xor] findITerm Y]
    $output disconnect
    $load disconnect
    set net [odb::dbNet_create $block spare_c01_xor_eco]
    $output connect $net
    $load connect $net
    puts "spare_c01_xor/Y now drives [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  default {
    error "unknown fault $fault"
  }
}
write_def $::env(SPARES_BAD_DEF)
set stream [open $::env(SPARES_BAD_PLAN) w]
puts $stream [join $plan "\n"]
close $stream
