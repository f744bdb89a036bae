source flow/common.tcl
source flow/$level/settings_route.tcl
source flow/extract.tcl

# ROUTED ECO: HOLD AT FF BY THRESHOLD SWAPS
# Hold at FF is repaired on placement estimates (4_2_hold, 10 ps margin). On the routed top of run T8 three CK_LNK
# endpoints behind short CK_CMD paths into u_link_rx read -1.6 ps at FF in func mode, after the setup swaps. A cell
# on such a path goes one threshold slower (SLVT to LVT, LVT to RVT), which keeps its footprint, pins and wiring, so
# nothing is routed again. One corner and one mode a session, as in the hold stage: this script runs once with
# HOLD_MODE=func and once with HOLD_MODE=shift, after flow/eco.tcl and before flow/eco_apply.tcl, and appends its
# swaps to the ECO's swap list, which flow/eco_apply.tcl applies to the routed database.
# Only a cell whose worst setup slack at FF is at least setup_guard ps is slowed: with setup at SS at +11.3 ps after
# the setup swaps, a cell on a setup-critical path is never touched. The setup at SS that results is read by the
# final stage's reports and by sign-off.
set mode $::env(HOLD_MODE)
set hold_margin 3.0
set setup_guard 150.0
set max_swaps 100

read_db [stage_db 5_2_route]
read_libraries FF
set ::clock_tree_built 1
set_parasitics

set block [ord::get_db_block]
set swap_file $build/5_3_eco_swaps.txt
if {![file exists $swap_file]} {
  error "eco hold: $swap_file is missing; flow/eco.tcl writes it"
}
set swaps_in [open $swap_file]
set applied 0
while {[gets $swaps_in line] >= 0} {
  lassign [split $line " "] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco hold: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr applied
}
close $swaps_in
puts "eco hold ($mode): $applied swaps of the list applied"

extract_routed $build/5_3_eco_hold_$mode.spef
read_constraints $mode
if {$mode eq "shift"} {
  # OpenSTA passes no rising edge through a clock gate whose test enable is held at 1 (see flow/hold.tcl).
  unset_case_analysis [get_ports scan_mode]
}
report_worst_slack -min -digits 1

set slower {SL L L R}

# ENDPOINTS
# Every data input of a register or a macro whose hold slack is under the margin. (Reading the worst path's pins
# with find_timing_paths -path_delay min crashed this build of the timer, signal 11 in sta::Path::vertex.)
proc hold_endpoints {margin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $margin} {
        lappend found [list $pin $slack]
      }
    }
  }
  return [lsort -real -index 1 $found]
}

# From an endpoint back along the input with the least hold slack, the first combinational cell with a slower
# threshold and enough setup slack is slowed.
proc slow_cell_before {endpoint} {
  global slower setup_guard
  set pin $endpoint
  for {set depth 0} {$depth < 6} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst eq "NULL" || [[$inst getMaster] findMTerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
      return ""
    }
    set setup_slack [get_property $driver slack_max]
    if {[regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> base vt] && ![string match HB* $base] &&
        $setup_slack ne "" && $setup_slack >= $setup_guard} {
      set target [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $slower $vt]]
      if {$target ne "NULL"} {
        return [list $inst $target]
      }
    }
    set next ""
    set next_slack ""
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set slack [get_property $input slack_min]
      if {$slack eq ""} continue
      if {$next eq "" || $slack < $next_slack} {
        set next $input
        set next_slack $slack
      }
    }
    if {$next eq ""} {
      return ""
    }
    set pin $next
  }
  return ""
}

set swapped {}
set unfixed 0
for {set round 0} {$round < 10 && [llength $swapped] < $max_swaps} {incr round} {
  set endpoints [hold_endpoints $hold_margin]
  if {![llength $endpoints]} break
  set moved 0
  foreach entry $endpoints {
    lassign $entry endpoint slack
    set choice [slow_cell_before $endpoint]
    if {$choice eq ""} {
      puts [format "eco hold ($mode): no cell left to slow before [get_full_name $endpoint] (%.1f ps)" $slack]
      continue
    }
    lassign $choice inst target
    puts [format "eco hold ($mode): [$inst getName] [[$inst getMaster] getName] -> [$target getName],\
 endpoint [get_full_name $endpoint] at %.1f ps" $slack]
    $inst swapMaster $target
    lappend swapped [list [$inst getName] [$target getName]]
    incr moved
    if {[llength $swapped] >= $max_swaps} break
  }
  if {!$moved} break
}
set left [hold_endpoints $hold_margin]
foreach entry $left {
  lassign $entry endpoint slack
  puts [format "eco hold ($mode): [get_full_name $endpoint] left at %.1f ps" $slack]
}
puts "eco hold ($mode): [llength $swapped] swaps"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

set out [open $swap_file a]
foreach swap $swapped {
  puts $out [join $swap " "]
}
close $out
if {[llength $left]} {
  puts "eco hold ($mode): [llength $left] endpoints left under the $hold_margin ps margin"
}
