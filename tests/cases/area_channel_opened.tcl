read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Vault 2 raised to 12 um above the die edge
set vault [$block findInst u_vault_2]
$vault setPlacementStatus PLACED
$vault setLocation [lindex [$vault getLocation] 0] [expr {[$die yMin] + round(12.0 * $micron)}]
$vault setPlacementStatus FIRM

write_db $::env(BAD_DB)
