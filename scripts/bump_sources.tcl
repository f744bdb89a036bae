read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $micron}]
set die_y [expr {double([$die yMax]) / $micron}]

# BUMPS
# Each rail has a bump every 40 um in both directions, VSS offset by half a pitch from VDD. A bump's 16 um pad
# lands on the M9 strap of its net under it, so the feed points run along that strap across the pad.
set pitch 40.0
set pad 16.0
foreach {net_name offset} {VDD 10.0 VSS 30.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    }
  }
  if {![llength $straps]} {
    error "no M9 strap on $net_name"
  }
  set points {}
  for {set y $offset} {$y < $die_y} {set y [expr {$y + $pitch}]} {
    for {set x $offset} {$x < $die_x} {set x [expr {$x + $pitch}]} {
      set best ""
      foreach strap $straps {
        if {$best eq "" || abs($strap - $x) < abs($best - $x)} {
          set best $strap
        }
      }
      if {abs($best - $x) > $pad / 2} continue
      foreach step {-6 -2 2 6} {
        set point_y [expr {$y + $step}]
        if {$point_y > 0 && $point_y < $die_y} {
          lappend points [format {["M9", %.3f, %.3f]} $best $point_y]
        }
      }
    }
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
