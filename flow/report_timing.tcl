source flow/common.tcl
source flow/extract.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_3_place"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_db [stage_db $stage]
read_libraries $corner
set_parasitics

# PARASITICS
# Placed stages have ideal clocks and estimated wires. From the tree on the clocks are propagated, and a routed
# stage is extracted. The parasitics come before the constraints, as in sign-off: the port budgets refer to the
# register nearest the mean clock arrival, which the constraints choose when they are read. Read before the
# parasitics, they chose a register 15.5 ps later on the routed top of run T8, and the report read +11.3 ps at
# scan_out[8] where sign-off read -4.2 ps.
if {[string match 3_* $stage]} {
  estimate_parasitics -placement
  read_constraints func
} else {
  set ::clock_tree_built 1
  if {[string match 4_* $stage]} {
    estimate_parasitics -placement
  } elseif {[string match 5_1_* $stage]} {
    estimate_parasitics -global_routing
  } else {
    extract_routed $build/${stage}_[string tolower $corner].spef
  }
  read_constraints func
}

set name ${stage}_[string tolower $corner]
set report $build/reports/${name}_timing.rpt
set out [open $report w]

# SLACK BY CLOCK
# Paths are grouped by capturing clock. Worst slack is taken over every group that ends at the clock's registers.
puts $out [format "%-8s %10s %12s %10s %10s %12s %10s" clock wns_ps tns_ps failing hold_ps hold_tns_ps failing]
foreach clock [all_clocks] {
  set row [list [get_name $clock]]
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -to $clock -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    lappend row [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [format %.1f $total] $failing
  }
  puts $out [format "%-8s %10s %12s %10s %10s %12s %10s" {*}$row]
}

# AREA AND THRESHOLD MIX
# Utilization counts standard cells and taps, without fillers, over the core left free by the macros.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set counts {L 0 R 0 SL 0}
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^TAPCELL} [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts $out ""
puts $out [format "cells %d" $cells]
foreach vt {L R SL} {
  puts $out [format "%sVT %d (%.1f%%)" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
}
puts $out [format "cell area %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" $cell_area $macro_area \
  $core_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/${name}_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/${name}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${name}_electrical.rpt
puts [exec cat $report]
