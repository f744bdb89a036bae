source flow/common.tcl
source flow/$level/settings_route.tcl
source flow/extract.tcl

read_db [stage_db 5_2_route]
read_guides $build/5_1_global_route.guide
read_libraries SS
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports $scan_enable]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

extract_routed $build/5_3_eco.spef

# INCREMENTAL ROUTING
# Cells that are already placed are locked, so only new hold buffers move, and only the nets that they split lose
# their wiring and are routed again. The incremental router must be open before any cell changes, since its
# callbacks follow every swap.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental

# SETUP REPAIR
# Routed wires with their via resistance leave a few picker paths short. Only threshold flavours are swapped, since
# a cell keeps its footprint and its wiring that way.
repair_timing -setup -setup_margin 10 -match_cell_footprint -skip_buffering -skip_buffer_removal -skip_pin_swap \
  -skip_gate_cloning

# HOLD REPAIR
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 10 -setup_margin 10
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [dict get $before [$inst getName]]
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $added cells added, $unrouted nets to route"

# ROUTING OF THE CHANGES
# The incremental router drops the wiring of every net whose cells were swapped, so those nets are routed again.
if {$unrouted} {
  global_route -end_incremental
  set_thread_count $route_threads
  detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
global_connect

write_db [stage_db 5_3_eco]
