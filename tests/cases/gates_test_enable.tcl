# Gates one scrubber line register with its test enable on scan_mode, which the gate check must refuse.
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set target [$block findInst {u_scrub/line\[5\]$_SDFFE_PP0P_}]
set enable [[[$block findInst {u_scrub/line\[6\]$_SDFFE_PP0P_}] findITerm QN] getNet]
set clock_pin [$target findITerm CLK]

set gate [odb::dbInst_create $block [$db findMaster ICGx1_ASAP7_75t_L] case_scrub_gate/u_cell]
set gated [odb::dbNet_create $block case_scrub_gated]
[$gate findITerm CLK] connect [$clock_pin getNet]
[$gate findITerm ENA] connect $enable
[$gate findITerm SE] connect [[$block findBTerm scan_mode] getNet]
[$gate findITerm GCLK] connect $gated
$clock_pin disconnect
$clock_pin connect $gated
puts "case: [$target getName] behind case_scrub_gate with its test enable on scan_mode"
write_db $::env(BAD_DB)
