# a slice that breaks its floorplan and scan targets: one bank turned R90, one
# input pin moved to the south edge and one scan flop cut off scan_en
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

set pin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 100000 0 100048 48
$pin setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    break
  }
}
