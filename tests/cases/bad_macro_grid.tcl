# bank 1 moved east by half a placement site, 27 nm, still on the manufacturing grid
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_bank\\?\[1\\?\]} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 27}] $y
    $inst setPlacementStatus $status
  }
}
