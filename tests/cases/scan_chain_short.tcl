# Vault chain 6 skips its flops 200 and 201, which shortens it by two and keeps its polarity.
source tests/cases/scan_walk.tcl
read_db $::env(CHECK_DB)

set flops [chain_flops 6]
set bypassed [lindex $flops 200]
set resumed [lindex $flops 202]
$resumed disconnect
$resumed connect [$bypassed getNet]

write_db $::env(BAD_DB)
