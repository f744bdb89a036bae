source flow/common.tcl
source flow/$level/settings_route.tcl

read_db [stage_db 4_1_cts]
read_libraries FF
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# FAST CORNER HOLD
# One corner a session: with both loaded, a generated clock takes the slow latency up to its gate at the fast
# corner too, and hold repair would answer misses that the fast corner alone does not have.
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

write_db [stage_db 4_2_hold]
