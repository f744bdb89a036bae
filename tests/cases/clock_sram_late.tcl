# Puts a chain of twelve buffers in front of the clock pin of one SRAM of the top, which makes that pin about 150 ps
# later than the registers. The SRAM clock pins count in CK_CMD's skew, so the clock report must refuse it.
source flow/common.tcl
read_db $::env(CHECK_DB)
read_libraries SS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set pin_name u_write_buffer_0/u_sram/u_macro/clk
set pin [get_pins $pin_name]
if {[llength $pin] != 1} {
  error "case: no pin $pin_name"
}
lassign [[$block findInst u_write_buffer_0/u_sram/u_macro] getLocation] x y
set delay_cell BUFx2_ASAP7_75t_R
for {set step 0} {$step < 12} {incr step} {
  insert_buffer -buffer_cell $delay_cell -load_pins [list [get_pins $pin_name]] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name case_sram_delay_$step -net_name case_sram_delay_net_$step
}
puts "case: twelve $delay_cell in front of $pin_name"
write_db $::env(BAD_DB)
