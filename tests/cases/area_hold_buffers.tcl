read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

set area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock] || [$cell getType] eq "CORE_SPACER"} continue
  set size [expr {double([$cell getWidth]) * [$cell getHeight]}]
  set area [expr {$area + $size}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $size}]
  }
}

# Hold-named buffers up to 12% of the cell area
set size [expr {double([$master getWidth]) * [$master getHeight]}]
set number 1
set count 0
while {$hold_area < 0.12 * $area} {
  while {[$block findInst hold$number] ne "NULL"} {
    incr number
  }
  odb::dbInst_create $block $master hold$number
  set area [expr {$area + $size}]
  set hold_area [expr {$hold_area + $size}]
  incr count
}
puts "added $count hold buffers"

write_db $::env(BAD_DB)
