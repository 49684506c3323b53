# a derivative slice that breaks its floorplan and scan targets: the seventh chain cut from its
# scan input, and one output pin moved to the west half of the north edge
set block [ord::get_db_block]
set nets [list [[$block findBTerm {scan_in[6]}] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      $iterm disconnect
    } elseif {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

set pin [lindex [[$block findBTerm out_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set top [[$block getDieArea] yMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 20000 [expr {$top - 84}] 20024 $top
$pin setPlacementStatus PLACED
