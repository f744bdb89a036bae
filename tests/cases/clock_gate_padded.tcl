# Puts six padding buffers in front of the clock input of every register-group gate, which the clock check must
# refuse.
source flow/common.tcl
source flow/clock_balance.tcl
read_db $::env(CHECK_DB)
read_libraries SS
read_constraints func
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set gates [group_gates]
if {![llength $gates]} {
  error "case: no register-group gate in $::env(CHECK_DB)"
}
foreach gate $gates {
  lassign [$gate getLocation] x y
  for {set step 0} {$step < 6} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [get_pins [$gate getName]/CLK]] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name case_gate_delay_$step -net_name case_gate_delay_net_$step
  }
  puts "case: six BUFx2_ASAP7_75t_R in front of [$gate getName]/CLK"
}
write_db $::env(BAD_DB)
