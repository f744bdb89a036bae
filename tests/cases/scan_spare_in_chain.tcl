# Splices the spare flop nearest flop 100 of vault chain 2 into the chain after that flop, on its clock, which the
# scan shift simulation must refuse.
source tests/cases/scan_walk.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set flops [chain_flops 2]
set before [[lindex $flops 100] getInst]
set after_si [lindex $flops 101]
lassign [$before getLocation] x y
set nearest ""
foreach inst [$block getInsts] {
  if {![string match spare_*_dff [$inst getName]]} continue
  lassign [$inst getLocation] spare_x spare_y
  set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 1]} {
    set nearest [list $inst $distance]
  }
}
set spare [lindex $nearest 0]
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}

set chain_net [$after_si getNet]
$after_si disconnect
[$spare findITerm D] disconnect
[$spare findITerm D] connect $chain_net
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect [[$before findITerm CLK] getNet]
set spare_net [odb::dbNet_create $block [$spare getName]_chain]
[$spare findITerm QN] connect $spare_net
$after_si connect $spare_net
puts "[$spare getName] spliced into chain 2 after [$before getName]"
write_db $::env(BAD_DB)
