# Gates one scrubber line register with an enable three AND2 levels from registers, which the gate check must refuse.
read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set and2 [$db findMaster AND2x2_ASAP7_75t_R]

set target [$block findInst {u_scrub/line\[5\]$_SDFFE_PP0P_}]
set source [[[$block findInst {u_scrub/line\[6\]$_SDFFE_PP0P_}] findITerm QN] getNet]
set clock_pin [$target findITerm CLK]
set clock [$clock_pin getNet]

# ENABLE CHAIN
set net $source
for {set level 0} {$level < 3} {incr level} {
  set cell [odb::dbInst_create $block $and2 case_enable_$level]
  [$cell findITerm A] connect $net
  [$cell findITerm B] connect $source
  set net [odb::dbNet_create $block case_enable_net_$level]
  [$cell findITerm Y] connect $net
}

# GATE
set gate [odb::dbInst_create $block [$db findMaster ICGx1_ASAP7_75t_L] case_scrub_gate/u_cell]
set gated [odb::dbNet_create $block case_scrub_gated]
[$gate findITerm CLK] connect $clock
[$gate findITerm ENA] connect $net
[$gate findITerm SE] connect [[$block findBTerm scan_en] getNet]
[$gate findITerm GCLK] connect $gated
$clock_pin disconnect
$clock_pin connect $gated
puts "case: [$target getName] behind case_scrub_gate with its enable three AND2 levels deep"
write_db $::env(BAD_DB)
