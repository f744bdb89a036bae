# PINS
# Each vault's DFI pins stand on the south edge right below it, the link pins on the north edge. Clocks, resets
# and scan inputs enter from the west, and the scan outputs leave east above the SRAM column, whose macros reach
# the east edge. Pins on the west and east edges use M4 alone: the top's M6 supply straps run out to both edges.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
set vault_width [expr {$die_width / 4}]
set band_bottom 0.0
set sram_top 0.0
foreach inst [$block getInsts] {
  set top_edge [expr {double([[$inst getBBox] yMax]) / $micron}]
  if {[[$inst getMaster] getName] eq "vsc_vault"} {
    set band_bottom [expr {max($band_bottom, $top_edge)}]
  } elseif {[[$inst getMaster] isBlock]} {
    set sram_top [expr {max($sram_top, $top_edge)}]
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

for {set k 0} {$k < 4} {incr k} {
  set_io_pin_constraint -pin_names [port_names dfi${k}_*] \
    -region bottom:[expr {$k * $vault_width + 1}]-[expr {($k + 1) * $vault_width - 1}]
}
set_io_pin_constraint -pin_names [port_names lnk_*] -region top:*
set_io_pin_constraint -pin_names [port_names scan_out*] -region right:[expr {$sram_top + 1}]-[expr {$die_height - 1}]
set west {}
foreach name [port_names *] {
  if {![string match dfi* $name] && ![string match lnk_* $name] && ![string match scan_out* $name]} {
    lappend west $name
  }
}
set_io_pin_constraint -pin_names $west -region left:[expr {$band_bottom + 1}]-[expr {$die_height - 1}]
place_pins -hor_layers {M4} -ver_layers {M3 M5} -min_distance 0.144 -corner_avoidance 1.0
