# Removes every spare cell, which the area check must refuse.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "$removed spare cells removed"
write_db $::env(BAD_DB)
