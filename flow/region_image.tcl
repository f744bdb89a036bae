source flow/common.tcl

# REGIONS
# Every instance's box goes to a list by the part of the design it belongs to, and KLayout draws the list, so that
# the vaults, the SRAM columns, the buffer strips and the link region stand apart at the die's scale.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db [stage_db $stage]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc region_of {name master} {
  if {[$master getName] eq "vsc_vault"} {
    return vault
  }
  if {[$master isBlock]} {
    return sram
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match *DECAP* [$master getName]]} {
    return ""
  }
  switch -glob -- $name {
    u_read_buffer_* - u_write_buffer_* { return strip }
    u_link_rx/* - u_link_tx/* - u_router/* - u_arbiter/* { return link }
    u_clocks/* - u_resets/* - clock* - clkbuf* { return clock }
    default { return other }
  }
}

set out [open $build/${stage}_regions.txt w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
  [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
foreach inst [$block getInsts] {
  set region [region_of [$inst getName] [$inst getMaster]]
  if {$region eq ""} continue
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $region [expr {[$box xMin] / double($micron)}] \
    [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
close $out
exec klayout -zz -r flow/region_image.py -rd boxes=$build/${stage}_regions.txt -rd image=$build/${stage}_regions.png
