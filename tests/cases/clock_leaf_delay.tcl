# Puts a chain of six buffers in front of the clock pin of one 1:2 crossing launch register, which the clock report
# must refuse.
source flow/common.tcl
read_db $::env(CHECK_DB)
read_libraries SS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set names {}
foreach inst [$block getInsts] {
  if {[string match u_datapath/write_word* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set name [lindex [lsort $names] 0]
set inst [$block findInst $name]
lassign [$inst getLocation] x y
set delay_cell BUFx2_ASAP7_75t_R
for {set step 0} {$step < 6} {incr step} {
  insert_buffer -buffer_cell $delay_cell -load_pins [list [get_pins $name/CLK]] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name case_delay_$step -net_name case_delay_net_$step
}
puts "case: six $delay_cell in front of $name/CLK"
write_db $::env(BAD_DB)
