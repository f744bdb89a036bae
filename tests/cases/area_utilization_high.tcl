read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Unplaced buffers up to 70% of the core
set core [$block getCoreArea]
set goal [expr {0.70 * [$core dx] * [$core dy]}]
set area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell getType] eq "CORE_SPACER"} continue
  set area [expr {$area + double([$cell getWidth]) * [$cell getHeight]}]
}
set size [expr {double([$master getWidth]) * [$master getHeight]}]
for {set count 0} {$area < $goal} {incr count} {
  odb::dbInst_create $block $master extra_buffer_$count
  set area [expr {$area + $size}]
}
puts "added $count buffers"

write_db $::env(BAD_DB)
