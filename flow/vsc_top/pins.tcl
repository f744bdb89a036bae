# PINS
# Each vault's DFI pins stand on the south edge right below it, the link pins on the north edge. Clocks, resets and
# the top's scan inputs enter from the west, and the top's scan outputs leave east above the SRAM column, whose
# macros reach the east edge. Pins on the west and east edges use M4 alone: the top's M6 supply straps run out to
# both edges.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $micron}]
set die_height [expr {double([$die dy]) / $micron}]
set band_bottom 0.0
set sram_top 0.0
set vault_bottom $die_height
set vaults {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set top_edge [expr {double([$box yMax]) / $micron}]
  if {[[$inst getMaster] getName] eq "vsc_vault"} {
    set band_bottom [expr {max($band_bottom, $top_edge)}]
    set vault_bottom [expr {min($vault_bottom, double([$box yMin]) / $micron)}]
    lappend vaults [list [$inst getName] [expr {double([$box xMin]) / $micron}] [expr {double([$box xMax]) / $micron}]]
  } elseif {[[$inst getMaster] isBlock]} {
    set sram_top [expr {max($sram_top, $top_edge)}]
  }
}
set vaults [lsort -real -index 1 $vaults]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# VAULT CHAINS
# A scan port that reaches a vault stands at the die edge nearest that copy's scan pins, which sit on the vault's
# south edge: west of the westmost copy and east of the eastmost, in the DFI channel below the vaults' edge, and
# south under the copies between them.
set west_scan {}
set east_scan {}
set south_scan {}
foreach name [port_names {scan_in* scan_out*}] {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set owner [[$iterm getInst] getName]
    set index [lsearch -index 0 $vaults $owner]
    if {$index < 0} continue
    if {$index == 0} {
      lappend west_scan $name
    } elseif {$index == [llength $vaults] - 1} {
      lappend east_scan $name
    } else {
      dict lappend south_scan $owner $name
    }
  }
}
set channel_top [expr {$vault_bottom - 0.3}]
set_io_pin_constraint -pin_names $west_scan -region left:1.0-$channel_top
set_io_pin_constraint -pin_names $east_scan -region right:1.0-$channel_top
puts "pins: [llength $west_scan] scan pins west, [llength $east_scan] east, [llength [concat {*}[dict values $south_scan]]] south"

# DFI AND LINK
foreach vault $vaults {
  lassign $vault owner left right
  set k [string range $owner [string length u_vault_] end]
  set names [port_names dfi${k}_*]
  if {[dict exists $south_scan $owner]} {
    lappend names {*}[dict get $south_scan $owner]
  }
  set_io_pin_constraint -pin_names $names -region bottom:[expr {$left + 1}]-[expr {$right - 1}]
}
set_io_pin_constraint -pin_names [port_names lnk_*] -region top:*

# TOP PORTS
set placed [concat $west_scan $east_scan {*}[dict values $south_scan]]
set top_outputs {}
set west {}
foreach name [port_names *] {
  if {[string match dfi* $name] || [string match lnk_* $name] || $name in $placed} continue
  if {[string match scan_out* $name]} {
    lappend top_outputs $name
  } else {
    lappend west $name
  }
}
set_io_pin_constraint -pin_names $top_outputs -region right:[expr {$sram_top + 1}]-[expr {$die_height - 1}]
set_io_pin_constraint -pin_names $west -region left:[expr {$band_bottom + 1}]-[expr {$die_height - 1}]
place_pins -hor_layers {M4} -ver_layers {M3 M5} -min_distance 0.144 -corner_avoidance 1.0
