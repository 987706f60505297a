# map_data[0] moved from the north edge to the south edge, for a floorplan check that must fail
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set term [$block findBTerm {map_data[0]}]
set pin [lindex [$term getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
set bottom [[$block getDieArea] yMin]
odb::dbBox_create $pin $layer $x $bottom [expr {$x + $width}] [expr {$bottom + $height}]
$pin setPlacementStatus PLACED
write_db $::env(TARGET_DB)
