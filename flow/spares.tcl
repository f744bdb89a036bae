source flow/common.tcl

read_db [stage_db 2_4_pdn]
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# CLUSTER
# The kit has no MUX2, so an AO22 stands in for it, with one of the cluster's inverters on the select. Inputs are
# tied to the value that turns off each gate's series stack, for the least leakage: AND-type gates low, OR-type
# gates high. The flop is DFFHQNx1, which scan replacement would take, but that stage runs before this one and the
# stitch takes only SDFH and SDFL, so no spare flop reaches a chain.
set cluster {
  dff DFFHQNx1 lo
  aoi22 AOI22x1 lo
  oai22 OAI22x1 hi
  mux2 AO22x1 lo
  nand2_0 NAND2x1 lo
  nand2_1 NAND2x1 lo
  nor2_0 NOR2x1 hi
  nor2_1 NOR2x1 hi
  and2 AND2x2 lo
  or2 OR2x2 hi
  inv_0 INVx1 lo
  inv_1 INVx1 lo
  tie_lo TIELOx1 {}
  tie_hi TIEHIx1 {}
}
set spare_vt R
set spare_pitch 21.6

# ROWS AND OCCUPIED SITES
# Rows stop at macro halos already, since the tap stage cut them. Taps and macros are the only placed cells so far.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

set occupied {}
proc occupy {x0 y0 x1 y1} {
  global occupied row_height
  for {set y [expr {$y0 - $y0 % $row_height}]} {$y < $y1} {incr y $row_height} {
    dict lappend occupied $y [list $x0 $x1]
  }
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set halo_x 0
  set halo_y 0
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "vsc_vault"} {
    set halo_x [expr {round($macro_halo_x * $micron)}]
    set halo_y [expr {round($macro_halo_y * $micron)}]
  }
  occupy [expr {[$box xMin] - $halo_x}] [expr {max([$core yMin], [$box yMin] - $halo_y)}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}
set keepouts 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr keepouts
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr keepouts
  }
}

# PORT STRIPS
# The port buffers and the port registers are placed along each edge that carries signal pins, and that strip is
# kept free of spares. Its depth is what those cells need at the placement density: a buffer for each port, and
# every flop whose data pin or output reaches a port's net directly or through one gate.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set buffer_area [expr {[$buffer_master getWidth] * [$buffer_master getHeight]}]

proc port_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] isSequential]} {
      if {[$iterm isOutputSignal] || $pin eq "D"} {
        lappend flops $inst
      }
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$other eq $iterm || $next eq "NULL" || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
      if {[$next getSigType] in {POWER GROUND CLOCK} || [llength [$next getITerms]] > 16} continue
      foreach far [$next getITerms] {
        set far_inst [$far getInst]
        if {[[$far_inst getMaster] isSequential] && ([$far isOutputSignal] || [[$far getMTerm] getName] eq "D")} {
          lappend flops $far_inst
        }
      }
    }
  }
  return $flops
}

set die [$block getDieArea]
set edge_ports {}
set edge_flops {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  dict incr edge_ports $edge

  # Inputs such as scan_en and the resets reach every flop, not a port register.
  if {[llength [$net getITerms]] > 16} continue
  foreach flop [port_flops $net] {
    dict set edge_flops $edge [$flop getName] [expr {[[$flop getMaster] getWidth] * [[$flop getMaster] getHeight]}]
  }
}
set strips {}
set report [open $build/reports/spares.txt w]
dict for {edge ports} $edge_ports {
  set area [expr {$ports * $buffer_area}]
  if {[dict exists $edge_flops $edge]} {
    foreach flop_area [dict values [dict get $edge_flops $edge]] {
      set area [expr {$area + $flop_area}]
    }
  }
  set span [expr {$edge in {north south} ? [$core dx] : [$core dy]}]
  set depth [expr {max(4, int(ceil($area / ($span * $place_density) / $row_height))) * $row_height}]
  switch $edge {
    north {set strip [list [$core xMin] [expr {[$core yMax] - $depth}] [$core xMax] [$core yMax]]}
    south {set strip [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $depth}]]}
    west {set strip [list [$core xMin] [$core yMin] [expr {[$core xMin] + $depth}] [$core yMax]]}
    east {set strip [list [expr {[$core xMax] - $depth}] [$core yMin] [$core xMax] [$core yMax]]}
  }
  occupy {*}$strip
  lappend strips $strip
  puts $report [format "strip %s %.3f %.3f %.3f %.3f ports %d flops %d" $edge {*}[lmap value $strip {um $value}] \
    $ports [expr {[dict exists $edge_flops $edge] ? [dict size [dict get $edge_flops $edge]] : 0}]]
}

# Nearest free stretch of sites for a cell of the given width, centred on (x, y), within a square of the given
# half-width. Returns {x y orient distance} or an empty list.
proc nearest_site {x y width reach} {
  global rows occupied site_width row_height
  set best {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 orient
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > $reach} continue
    set taken [expr {[dict exists $occupied $row_y] ? [lsort -integer -index 0 [dict get $occupied $row_y]] : {}}]
    set start $row_x0
    foreach interval [concat $taken [list [list $row_x1 $row_x1]]] {
      lassign $interval busy_x0 busy_x1
      set end [expr {min($busy_x0, $row_x1)}]
      if {$end - $start >= $width} {
        set left [expr {max($start, min($end - $width, $x - $width / 2))}]
        set left [expr {$row_x0 + int(ceil(double($left - $row_x0) / $site_width)) * $site_width}]
        if {$left + $width > $end} {
          set left [expr {$left - $site_width}]
        }
        set dx [expr {abs($left + $width / 2 - $x)}]
        if {$left >= $start && $dx <= $reach} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 3]} {
            set best [list $left $row_y $orient $distance]
          }
        }
      }
      set start [expr {max($start, $busy_x1)}]
    }
  }
  return $best
}

# GRID
# The grid is centred on the core. A point inside a macro, halo, blockage or port strip takes the nearest free site
# within its own square of the grid, and is left out when its square has none.
set pitch [expr {round($spare_pitch * $micron)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $pitch) / 2}]

set spare_cells 0
set clusters 0
set skipped 0
set anchors {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$x_start + $i * $pitch}]
    set y [expr {$y_start + $j * $pitch}]
    set flop [$db findMaster [lindex $cluster 1]_ASAP7_75t_$spare_vt]
    set anchor [nearest_site $x $y [$flop getWidth] [expr {$pitch / 2}]]
    if {$anchor eq ""} {
      incr skipped
      continue
    }
    lassign $anchor anchor_x anchor_y
    set centre_x [expr {$anchor_x + [$flop getWidth] / 2}]
    set centre_y [expr {$anchor_y + $row_height / 2}]

    set prefix spare_${j}_$i
    set ties [dict create lo [odb::dbNet_create $block ${prefix}_lo] hi [odb::dbNet_create $block ${prefix}_hi]]
    foreach {name cell tie} $cluster {
      set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
      set site [nearest_site $centre_x $centre_y [$master getWidth] [expr {$pitch / 2}]]
      if {$site eq ""} {
        error "no free site for $prefix/$name near ([um $centre_x], [um $centre_y]) um"
      }
      lassign $site left bottom orient
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      occupy $left $bottom [expr {$left + [$master getWidth]}] [expr {$bottom + $row_height}]
      incr spare_cells

      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect [dict get $ties $tie]
        }
      }
      if {$name in {tie_lo tie_hi}} {
        [$inst findITerm [expr {$name eq "tie_lo" ? "L" : "H"}]] connect [dict get $ties [string range $name 4 end]]
      }
      puts $report [format "cell %s %s %.3f %.3f" [$inst getName] [$master getName] [um $left] [um $bottom]]
    }
    incr clusters
    lappend anchors [list $j $i [um $centre_x] [um $centre_y]]
    puts $report [format "cluster %d %d %.3f %.3f moved %.3f" $j $i [um $centre_x] [um $centre_y] \
      [um [expr {hypot($centre_x - $x, $centre_y - $y)}]]]
  }
}
close $report

# SUPPLY AND PROTECTION
# Later stages must neither buffer a tie net nor resize or remove a spare. global_connect skips dont_touch cells, so
# the supply pins are joined first.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

puts [format "spares: %d clusters, %d cells on a %.1f um grid, %d grid points left out, %d keep-outs, %d port strips" \
  $clusters $spare_cells $spare_pitch $skipped $keepouts [llength $strips]]
write_db [stage_db 2_5_spares]
