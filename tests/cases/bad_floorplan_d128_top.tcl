# a derivative top that breaks its floorplan targets: a north slice left unmirrored and an
# egress pin moved to the west edge
set block [ord::get_db_block]
set slice [$block findInst u_slice0]
$slice setPlacementStatus PLACED
$slice setOrient R0

set pin [lindex [[$block findBTerm eg0_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 120000 84 120024
$pin setPlacementStatus PLACED
