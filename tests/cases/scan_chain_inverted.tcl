# An inverter ahead of flop 300 of vault chain 1 keeps its length and flips its polarity.
source tests/cases/scan_walk.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set stage [lindex [chain_flops 1] 300]
set net [$stage getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_case_inverter]
set inverted [odb::dbNet_create $block scan_case_inverted]
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$stage disconnect
$stage connect $inverted

write_db $::env(BAD_DB)
