source flow/clock_balance.tcl

# BUFFER AT THE CLOCK PIN
# The tree builder puts its two roots (the register tree's and the one that feeds the CK_DAT gate) near the middle
# of the vault, 60 to 80 um from the ck_cmd pin in the north-east corner, so the pin carried both root wires. The
# views gave it a lumped capacitance of 16.39 fF (run R6), the top's buffer above each vault pin took 30.5 ps there
# against 25.4 ps in flat timing, where the wire's resistance shields its far end, and the top read every vault input
# about 5 ps more optimistically than flat timing (run T14). One buffer beside the pin now drives both roots, so the
# pin carries one buffer input and a short wire, which a lumped capacitance models as flat timing does.
set block [ord::get_db_block]
set pin_net [[$block findBTerm ck_cmd] getNet]
set pin_loads {}
foreach iterm [$pin_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend pin_loads $iterm
  }
}
set pin_box [[lindex [[$block findBTerm ck_cmd] getBPins] 0] getBBox]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clock_pin_buffer]
set width [[$pin_buffer getMaster] getWidth]
set x [expr {min([$pin_box xMin], [$core xMax] - $width)}]
set y [expr {[$core yMax] - $row_height}]
$pin_buffer setLocation $x $y
$pin_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clock_pin_buffer_net]
$root_net setSigType CLOCK
foreach iterm $pin_loads {
  $iterm disconnect
  $iterm connect $root_net
}
[$pin_buffer findITerm A] connect $pin_net
[$pin_buffer findITerm Y] connect $root_net
puts [format "clock pin buffer: %s at (%.2f, %.2f) um drives [llength $pin_loads] roots" $clock_root_buffer \
  [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
estimate_parasitics -placement

# CK_DAT AGAINST CK_CMD
# Both modes pass the same gate, so the balance found here holds in shift mode too.
balance_gate u_dat_clock/u_gate/u_cell CK_DAT CK_CMD 15.0
report_clock_latency -include_internal_latency > $build/reports/4_1_balanced_latency.rpt
