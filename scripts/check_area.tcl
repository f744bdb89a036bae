set level $::env(LEVEL)
set database $::env(CHECK_DB)
set report_dir [expr {[info exists ::env(CHECK_REPORT_DIR)] ? $::env(CHECK_REPORT_DIR) : "build/checks/$level"}]
file mkdir $report_dir
set report [open $report_dir/area.txt w]
set passed 0
set failed 0

proc verdict {item ok detail} {
  global passed failed report
  if {$ok} {
    incr passed
    set line "PASS $item: $detail"
  } else {
    incr failed
    set line "FAIL $item: $detail"
  }
  puts $line
  puts $report $line
}

proc finish {} {
  global passed failed report level
  set line "area $level: $passed passed, $failed failed"
  puts $line
  puts $report $line
  close $report
  exit [expr {$failed > 0}]
}

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# TARGETS
set targets {
  vsc_vault {utilization 62.0 tolerance 2.0 slvt 25.0 hold 8.0}
  vsc_top {channel 10.0 slvt 25.0 hold 8.0}
}
set target [dict get $targets $level]

if {![file readable $database]} {
  verdict database 0 "$database not found"
  finish
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CELL CENSUS
# Fillers and decaps are left out everywhere. Taps count as area but not as cells, since they have no
# threshold flavour to choose. Hold repair names its buffers hold1, hold2 and so on; the top's routed ECO names its
# delay cells eco_hold_N followed by a serial number.
set cell_area 0.0
set cells 0
set slvt_cells 0
set hold_buffers 0
set hold_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} continue

  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} $name]} continue

  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
  if {[regexp {(^|/)(hold|eco_hold_)[0-9]+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}

# UTILIZATION
if {[dict exists $target utilization]} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set low [expr {[dict get $target utilization] - [dict get $target tolerance]}]
  set high [expr {[dict get $target utilization] + [dict get $target tolerance]}]
  if {$cells == 0 || $core_area <= 0} {
    verdict utilization 0 "no standard cells or no core to measure"
  } else {
    set utilization [expr {100.0 * $cell_area / $core_area}]
    verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
      [format "%.1f%% (%.1f of %.1f um2 of core), target %.1f%% (%.1f to %.1f)" $utilization $cell_area $core_area \
        [dict get $target utilization] $low $high]
  }
}

# CHANNELS
# A channel is the gap on each side of a vault to the nearest macro or die edge that faces it there. The logic
# strips beside the SRAM columns and the link region are placement areas of the top and are not judged here.
if {[dict exists $target channel]} {
  set limit [dict get $target channel]
  set die [$block getDieArea]
  set vaults {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "vsc_vault"} {
      lappend vaults $inst
    }
  }
  if {[llength $vaults] == 0} {
    verdict channel 0 "no vault found to measure channels from"
  }

  set measured {}
  foreach name [lsort [lmap vault $vaults {$vault getName}]] {
    set vault [$block findInst $name]
    set box [$vault getBBox]
    foreach side {south north west east} {
      switch $side {
        south {set width [expr {[$box yMin] - [$die yMin]}]}
        north {set width [expr {[$die yMax] - [$box yMax]}]}
        west {set width [expr {[$box xMin] - [$die xMin]}]}
        east {set width [expr {[$die xMax] - [$box xMax]}]}
      }
      set neighbour "the die edge"
      foreach other $macros {
        if {$other eq $vault} continue
        set facing [$other getBBox]
        if {$side in {south north}} {
          if {min([$box xMax], [$facing xMax]) <= max([$box xMin], [$facing xMin])} continue
          set gap [expr {$side eq "south" ? [$box yMin] - [$facing yMax] : [$facing yMin] - [$box yMax]}]
        } else {
          if {min([$box yMax], [$facing yMax]) <= max([$box yMin], [$facing yMin])} continue
          set gap [expr {$side eq "west" ? [$box xMin] - [$facing xMax] : [$facing xMin] - [$box xMax]}]
        }
        if {$gap >= 0 && $gap < $width} {
          set width $gap
          set neighbour [$other getName]
        }
      }

      # Two abutted vaults share one gap, which is printed once.
      set pair [lsort [list [$vault getName] $neighbour]]
      if {$neighbour ne "the die edge" && $pair in $measured} continue
      lappend measured $pair
      verdict channel:[$vault getName]:$side [expr {$width >= 0 && [um $width] <= $limit}] \
        [format "%.2f um to %s, limit %.1f um" [um $width] $neighbour $limit]
    }
  }
}

# THRESHOLD MIX
if {$cells == 0} {
  verdict slvt:share 0 "no standard cells to count"
} else {
  set share [expr {100.0 * $slvt_cells / $cells}]
  verdict slvt:share [expr {$share <= [dict get $target slvt]}] \
    [format "%d of %d cells SLVT (%.1f%%), limit %.1f%%" $slvt_cells $cells $share [dict get $target slvt]]
}

# HOLD BUFFERS
if {$cells == 0} {
  verdict hold:share 0 "no standard cells to count"
} else {
  set share [expr {100.0 * $hold_area / $cell_area}]
  set found [expr {$hold_buffers ? "$hold_buffers hold buffers" : "no hold buffer found"}]
  verdict hold:share [expr {$share < [dict get $target hold]}] \
    [format "%s, %.1f of %.1f um2 of cells (%.2f%%), limit under %.1f%%" $found $hold_area $cell_area $share \
      [dict get $target hold]]
}

finish
