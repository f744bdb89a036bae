source flow/common.tcl

read_db [stage_db 3_3_place]
read_libraries SS
read_constraints func
set_parasitics
estimate_parasitics -placement

set report $build/reports/3_3_place_timing.rpt
set out [open $report w]

# SLACK BY CLOCK
# Paths are grouped by capturing clock. Worst slack is taken over every group that ends at the clock's registers.
puts $out [format "%-8s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach clock [all_clocks] {
  set worst ""
  foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  puts $out [format "%-8s %10.1f %12.1f %10d" [get_name $clock] $worst $total $failing]
}

# AREA AND THRESHOLD MIX
# Utilization counts standard cells and taps over the core left free by the macros.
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
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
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

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $build/reports/3_3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_3_place_electrical.rpt
puts [exec cat $report]
