source flow/common.tcl

# The threshold swaps chosen on extracted parasitics, applied to the routed database with its patch wires.
read_db [stage_db 5_2_route]
set block [ord::get_db_block]
set swaps [open $build/5_3_eco_swaps.txt]
set count 0
while {[gets $swaps line] >= 0} {
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $swaps
puts "eco: $count swaps applied"
write_db [stage_db 5_3_eco]
