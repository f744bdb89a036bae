set level $::env(LEVEL)
source flow/$level/settings.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

# The first few offenders, to follow a verdict's summary.
proc offenders {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 4] {; }][expr {[llength $items] > 5 ? {; ...} : {}}])"
}

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

# TARGETS
# The floorplan's figures from the specification and the plan, which the flow's settings must match.
# A placed vault may lie up to 6 points under its final 62%, since the tree, hold buffers and final repair come later.
set targets {
  vsc_vault {utilization 62.0 below 6.0 above 3.0 signal_top M6 supply_top M6 chains 8 aspect 2.0}
  vsc_top {signal_top M7 supply_top M9 chains 8 channel 10.0 vaults 4 srams 8}
}
set target [dict get $targets $level]

# SETTINGS
verdict settings:signal_layer [expr {$top_signal_layer eq [dict get $target signal_top]}] \
  "flow routes signals up to $top_signal_layer, target [dict get $target signal_top]"
verdict settings:scan_chains [expr {$scan_chains == [dict get $target chains]}] \
  "flow stitches $scan_chains chains, target [dict get $target chains]"

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
if {$level eq "vsc_vault"} {
  set aspect [expr {double([$die dy]) / [$die dx]}]
  verdict outline:aspect [expr {abs($aspect - [dict get $target aspect]) < 0.01}] \
    [format "die %.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
  set low [expr {[dict get $target utilization] - [dict get $target below]}]
  set high [expr {[dict get $target utilization] + [dict get $target above]}]
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core, target %.1f%% (%.1f to %.1f)" $utilization [dict get $target utilization] $low $high]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$level eq "vsc_top"} {
  set vaults 0
  set srams 0
  foreach inst $macros {
    switch -glob [[$inst getMaster] getName] {
      vsc_vault {incr vaults}
      fakeram7_* {incr srams}
    }
  }
  verdict macros:count [expr {$vaults == [dict get $target vaults] && $srams == [dict get $target srams]}] \
    "$vaults vaults and $srams SRAMs"

  # CHANNELS
  # The vaults abut in one row from the west edge to the east edge. The channels are the gaps under the row and
  # between the row and the lowest SRAM.
  set row_west [$die xMax]
  set row_east [$die xMin]
  set row_south [$die yMax]
  set row_north [$die yMin]
  set row_width 0
  set band_south [$die yMax]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "vsc_vault"} {
      set row_west [expr {min($row_west, [$box xMin])}]
      set row_east [expr {max($row_east, [$box xMax])}]
      set row_south [expr {min($row_south, [$box yMin])}]
      set row_north [expr {max($row_north, [$box yMax])}]
      incr row_width [$box getDX]
    } else {
      set band_south [expr {min($band_south, [$box yMin])}]
    }
  }
  # The copies repeat on the 0.144 um pitch of the M3 and M5 tracks, so each gap between them stays under it.
  set row_gaps [expr {[$die dx] - $row_width}]
  verdict channels:vault_row [expr {$row_west == [$die xMin] && $row_east == [$die xMax] && $row_gaps >= 0 && \
      $row_gaps < ([dict get $target vaults] - 1) * 0.144 * $micron}] \
    [format "vaults span %.3f to %.3f um of a %.3f um die, %.3f um of gaps" [um $row_west] [um $row_east] \
      [um [$die dx]] [um $row_gaps]]
  # Each vault's column holds its write buffer over its read-return buffer, flush with the column's east edge.
  set misplaced_srams {}
  for {set k 0} {$k < [dict get $target vaults]} {incr k} {
    set column [[$block findInst u_vault_$k] getBBox]
    set read [[$block findInst u_read_buffer_$k/u_sram/u_macro] getBBox]
    set write [[$block findInst u_write_buffer_$k/u_sram/u_macro] getBBox]
    foreach {name box} [list read $read write $write] {
      if {[$box xMax] > [$column xMax] || [$column xMax] - [$box xMax] > 0.1 * $micron || [$box xMin] < [$column xMin]} {
        lappend misplaced_srams "$name buffer $k off its column's east side"
      }
    }
    if {[$write yMin] < [$read yMax]} {
      lappend misplaced_srams "write buffer $k not above read buffer $k"
    }
  }
  verdict macros:columns [expr {[llength $misplaced_srams] == 0}] \
    "[expr {2 * [dict get $target vaults] - [llength $misplaced_srams]}] SRAMs in place[offenders $misplaced_srams]"

  set south_channel [um [expr {$row_south - [$die yMin]}]]
  set band_channel [um [expr {$band_south - $row_north}]]
  verdict channels:width [expr {$south_channel <= [dict get $target channel] && $band_channel <= [dict get $target channel]}] \
    [format "south channel %.2f um, channel under the buffer band %.2f um, limit %.1f um" $south_channel $band_channel \
      [dict get $target channel]]
}
foreach inst $macros {
  set name [$inst getName]
  verdict macro:orientation:$name [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient]"
  verdict macro:fixed:$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]

  # No standard cell may stand inside a macro's halo. Hardened vaults abut and keep no halo.
  set vault [expr {[[$inst getMaster] getName] eq "vsc_vault"}]
  set halo_x [expr {$vault ? 0 : round($macro_halo_x * $micron)}]
  set halo_y [expr {$vault ? 0 : round($macro_halo_y * $micron)}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
  verdict macro:halo:$name [expr {$intruders == 0}] "$intruders cells within [um $halo_x] by [um $halo_y] um"
}

# PIN SIDES
proc side_of {bterm} {
  global die
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} {
        lappend sides north
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend sides south
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr pin_count
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set sides [side_of $bterm]
  if {$sides ne $expected} {
    lappend misplaced "$name on {$sides}, expected $expected"
  }
}
verdict pins:sides [expr {[llength $misplaced] == 0}] \
  "[expr {$pin_count - [llength $misplaced]}] of $pin_count signal pins on their edge[offenders $misplaced]"

# LAYERS
set signal_limit [layer_number [dict get $target signal_top]]
set supply_limit [layer_number [dict get $target supply_top]]
set high_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {!$supply && ([$layer getRoutingLevel] > $signal_limit || [$layer getName] ni $pin_layers)} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
      if {$supply && [$layer getRoutingLevel] > $supply_limit} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
      if {$supply && [$layer getName] in $supply_pin_layers} {
        dict set supply_pins [$bterm getName] 1
      }
    }
  }
}
verdict layers:pins [expr {[llength $high_pins] == 0}] \
  "signal pins on $pin_layers, supply pins up to [dict get $target supply_top][offenders $high_pins]"
verdict layers:supply_pins [expr {[dict size $supply_pins] == 2}] \
  "[join [dict keys $supply_pins] { and }] with pins on $supply_pin_layers"

# Supply wires stop at the supply layer. Signal nets are judged by their route guides once they have them.
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [$wire getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_limit} {
          incr high_wires
        }
      }
    }
  } else {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $signal_limit} {
        incr high_wires
      }
    }
  }
}
verdict layers:wires [expr {$high_wires == 0}] \
  "$high_wires supply wires above [dict get $target supply_top] or signal guides above [dict get $target signal_top]"

# SCAN CHAINS
# Each chain is traced from its scan_in pin through SI pins and lockup latches to a scan_out pin.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

# The next stage of a chain is the SI pin of a scan flop or the D pin of a lockup latch, reached from a net directly
# or through the buffers and inverters that repair added. The end of a chain is a scan_out pin reached the same way.
proc next_stage {net} {
  global scan_out_port
  set nets [list $net]
  for {set depth 0} {$depth < 100 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match "${scan_out_port}\\\[*" [$bterm getName]]} {
          return $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [[$iterm getMTerm] getName]
        set cell [[[$iterm getInst] getMaster] getName]
        if {($pin eq "SI" && [regexp {^SDF} $cell]) || ($pin eq "D" && [regexp {^DLL} $cell])} {
          return $iterm
        }
        if {[regexp {^(BUF|HB|INV)} $cell]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets $next_nets
  }
  return NULL
}

# A synchronizer's first stage must be followed by its own second stage, and end no chain.
proc sync_first {name} {
  global sync_first_stages
  foreach pattern $sync_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set chains {}
set broken {}
set sync_faults {}
foreach bterm [$block getBTerms] {
  if {![regexp "^${scan_in_port}\\\[\\d+\\\]\$" [$bterm getName]]} continue
  set net [$bterm getNet]
  set length 0
  set end ""
  set previous ""
  while {$net ne "NULL"} {
    set stage [next_stage $net]
    if {$previous ne "" && [sync_first [$previous getName]]} {
      set functional 0
      if {$stage ne "NULL" && [string match *dbITerm $stage]} {
        set functional [expr {[[[$stage getInst] findITerm D] getNet] eq [[$previous findITerm QN] getNet]}]
      }
      if {!$functional} {
        lappend sync_faults "[$previous getName] not followed by its second stage"
      }
    }
    if {$stage eq "NULL"} {
      break
    }
    if {[string match *dbBTerm $stage]} {
      set end [$stage getName]
      break
    }
    set inst [$stage getInst]
    if {[dict exists $scan_flops [$inst getName]]} {
      if {[dict get $scan_flops [$inst getName]]} {
        lappend broken "[$inst getName] twice"
        break
      }
      dict set scan_flops [$inst getName] 1
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
    set previous $inst
  }
  if {$length > 0} {
    if {$end eq ""} {
      lappend broken "[$bterm getName] ends without a scan_out"
    }
    lappend chains [list [$bterm getName] $length $end]
  }
}
set loose 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr loose
  }
}
set lengths {}
foreach chain $chains {
  lappend lengths [lindex $chain 1]
}
verdict scan:chains [expr {[llength $chains] == [dict get $target chains] && [llength $broken] == 0}] \
  "[llength $chains] chains of [join $lengths {, }] flops[offenders $broken]"
verdict scan:synchronizers [expr {[llength $sync_faults] == 0}] \
  "first stages matching {$sync_first_stages} each followed by their second stage[offenders $sync_faults]"
verdict scan:coverage [expr {$loose == 0 && [dict size $scan_flops] > 0}] \
  "$loose of [dict size $scan_flops] scan flops on no chain"

puts "floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
