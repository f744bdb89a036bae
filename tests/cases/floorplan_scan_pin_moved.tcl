# Moves vault 3's first scan input of the placed top from the east edge to the west edge, beside vault 0's, which
# the floorplan check must refuse.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm {scan_in[32]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $width}] [expr {$y + $height}]
write_db $::env(BAD_DB)
