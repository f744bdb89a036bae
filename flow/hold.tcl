source flow/common.tcl
source flow/$level/settings_route.tcl

# FAST CORNER HOLD, BY MODE
# One corner a session: with both loaded, a generated clock takes the slow latency up to its gate at the fast
# corner too, and hold repair would answer misses that the fast corner alone does not have. One mode a session as
# well: func first, from the tree, then shift on the result. In each, the scan enable is left free so that the
# chains get their hold repair. In shift mode scan_mode is left free too, since OpenSTA passes no rising edge
# through a clock gate whose test enable is held at 1, and the registers behind the gates would go unrepaired.
set mode $::env(HOLD_MODE)
if {$mode eq "func"} {
  read_db [stage_db 4_1_cts]
} else {
  read_db [stage_db 4_2_hold_func]
}
read_libraries FF
set ::clock_tree_built 1
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement
read_constraints $mode
if {$mode eq "func"} {
  foreach {from to uncertainty} $placed_hold_crossings {
    set_clock_uncertainty -hold $uncertainty -from [get_clocks $from] -to [get_clocks $to]
  }
}

unset_case_analysis [get_ports $scan_enable]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
}
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $placed_hold_margin
detailed_placement
check_placement -verbose
global_connect

if {$mode eq "func"} {
  write_db [stage_db 4_2_hold_func]
} else {
  write_db [stage_db 4_2_hold]
}
