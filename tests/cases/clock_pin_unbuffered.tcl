# Moves the clock pin of one request-queue register onto the unbuffered ck_cmd net, which the clock report must refuse.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set root [[$block findBTerm ck_cmd] getNet]

set names {}
foreach inst [$block getInsts] {
  if {[string match u_req_queue/* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
set inst [$block findInst [lindex [lsort $names] 0]]
set clock_pin [$inst findITerm CLK]
puts "case: [$inst getName]/CLK from [[$clock_pin getNet] getName] to [$root getName]"
$clock_pin disconnect
$clock_pin connect $root
write_db $::env(BAD_DB)
