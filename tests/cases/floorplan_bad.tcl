# Writes a damaged copy of a placed level for the floorplan check's own test:
# pad_o[3] moves to the west end of the north edge, so the pin-side and
# pad-order rules must fail.
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set bpin [lindex [[$block findBTerm {pad_o[3]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [expr {[$die xMin] + 2 * $width}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]

write_db $::env(BAD_ODB)
