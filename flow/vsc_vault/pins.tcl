# PINS
# DFI pins face the PHY on the south edge, and the scan pins join them there, so that the top reaches every copy's
# chains from its DFI channel. Every other pin faces the top's buffer column on the north edge.
set sides {north {} south {}}
foreach port [get_ports *] {
  set name [get_full_name $port]
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      dict lappend sides $side $name
      break
    }
  }
}
set_io_pin_constraint -pin_names [dict get $sides south] -region bottom:*
set_io_pin_constraint -pin_names [dict get $sides north] -region top:*
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 0.144 -corner_avoidance 1.0
