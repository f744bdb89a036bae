# Mirrors the read-return buffer of vault 2 on a copy of the placed top, which the floorplan check must refuse.
read_db $::env(CHECK_DB)
set sram [[ord::get_db_block] findInst u_read_buffer_2/u_sram/u_macro]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setPlacementStatus FIRM
write_db $::env(BAD_DB)
