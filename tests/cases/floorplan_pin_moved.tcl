# Moves one DFI pin of the placed vault to the north edge, which the floorplan check must refuse.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm {dfi_cmd_cs_n}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [expr {[$die xMax] / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
write_db $::env(BAD_DB)
