source flow/common.tcl
source flow/$level/settings_route.tcl
source flow/extract.tcl

# ROUTED ECO: THRESHOLD SWAPS
# The last setup misses on the routed database are closed by swapping threshold flavours. A flavour has the same
# footprint and pin shapes as the others, so the wiring stands and nothing is routed again. The global router is
# not opened in this session: its callbacks would drop the wiring of every net on a swapped cell.
read_db [stage_db 5_2_route]
read_libraries SS
set ::clock_tree_built 1
set_parasitics
set_dont_use $dont_use

extract_routed $build/5_3_eco_before.spef
read_constraints func
report_worst_slack -max -digits 1

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus LOCKED
}

# GREEDY SWAP
# The resizer cannot serve here: its threshold moves open the global router's callbacks, which crash or drop the
# wiring of the swapped cell's nets. So the worst path is read, and the combinational cell on it with the largest
# expected gain (its delay times the speed-up of the fastest flavour) goes to SLVT, until every endpoint meets the
# margin, no cell on the worst path can be swapped, or the swap budget is spent. Flops, clock cells and hold
# buffers keep their flavour.
set setup_margin 10
set max_swaps 300
set speedup {R 0.35 L 0.15}
set swaps 0
proc pin_arrival_max {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
while {$swaps < $max_swaps} {
  set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} break
  set slack [expr {[$path_end slack] * 1e12}]
  if {$slack >= $setup_margin} break
  set pins [lreverse [[$path_end path] pins]]
  # The data part starts at the launch register's output or at the input port.
  set first 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    set pin [lindex $pins $i]
    if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      set first [expr {$i + 1}]
    }
  }
  set best ""
  set best_gain 0
  for {set i $first} {$i + 1 < [llength $pins]} {incr i} {
    set in_pin [lindex $pins $i]
    set out_pin [lindex $pins [expr {$i + 1}]]
    if {[get_property $in_pin direction] ne "input" || [get_property $out_pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $out_pin]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt] || [string match HB* $base]} continue
    set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$fast eq "NULL"} continue
    set gain [expr {([pin_arrival_max $out_pin] - [pin_arrival_max $in_pin]) * [dict get $speedup $vt]}]
    if {$gain > $best_gain} {
      set best $inst
      set best_fast $fast
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    puts "eco: no cell left to swap on the path to [get_full_name [$path_end pin]] ([format %.1f $slack] ps)"
    break
  }
  $best swapMaster $best_fast
  incr swaps
}
puts "eco: $swaps swaps"
report_worst_slack -max -digits 1

# SLEW
# Routed wires leave a few high-fanout nets just over the 250 ps transition limit at SS (33 pins of run R2 at up to
# 255.5 ps). The driver of every pin over 240 ps goes to SLVT, whose output edge is faster on the same footprint.
# Flops and ports keep their drivers.
set_max_transition 240 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set over 0
set drivers {}
foreach line [split $slew_report \n] {
  if {![string match "*(VIOLATED)*" $line]} continue
  incr over
  if {![regexp {^\s*(\S+)\s} $line -> pin_name] || [get_pins -quiet $pin_name] eq ""} {
    error "eco: slew line not understood: $line"
  }
  set net [get_nets -quiet -of_objects [get_pins $pin_name]]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst ne "NULL"} {
      dict set drivers [$inst getName] $inst
    }
  }
}
set slew_swaps 0
dict for {name inst} $drivers {
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} continue
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]} continue
  set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$fast eq "NULL"} continue
  $inst swapMaster $fast
  incr slew_swaps
}
puts "eco: $over pins over 240 ps, $slew_swaps drivers swapped"
set_max_transition 250 [current_design]
report_check_types -max_slew -violators

# CHECKS
# Every cell keeps its place and outline, none is added or removed, and every signal net keeps its wiring.
set swapped 0
set errors 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "eco: added cell $name"
    incr errors
    continue
  }
  lassign [dict get $before $name] master x0 y0 x1 y1
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $x0 $y0 $x1 $y1]} {
    puts "eco: cell $name moved or changed outline"
    incr errors
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts "eco: $name $master -> [[$inst getMaster] getName]"
    incr swapped
  }
  $inst setPlacementStatus PLACED
}
if {[llength [$block getInsts]] != [dict size $before]} {
  puts "eco: cell count changed"
  incr errors
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "eco: net [$net getName] lost its wiring"
    incr errors
  }
}
if {$errors} {
  error "eco: $errors changes beyond threshold swaps"
}
puts "eco: $swapped cells swapped"

# The result on extracted parasitics, as sign-off reads it.
extract_routed $build/5_3_eco.spef
report_worst_slack -max -digits 1
report_tns -digits 1

# SWAP LIST
# Extraction drops the router's patch wires from the database in memory, so this session writes no database. The
# swaps are applied to the routed database by flow/eco_apply.tcl.
set out [open $build/5_3_eco_swaps.txt w]
foreach inst [$block getInsts] {
  lassign [dict get $before [$inst getName]] master
  if {[[$inst getMaster] getName] ne $master} {
    puts $out "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $out
