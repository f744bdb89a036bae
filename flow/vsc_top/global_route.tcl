source flow/global_route.tcl

# HOLD ON THE GLOBAL ROUTE
# Clock branches that pass an SRAM column run on the signal layers around it, and some leaf buffers of the SRAM
# port registers arrive 150 ps late on routed parasitics (trial route of T4's database: hold -107 ps at SS over
# scan shift paths). Hold is repaired here on the router's estimates, which saw those branches, before the
# detailed route. Electrical repair takes a slew margin for the long nets across the SRAM columns, which
# extraction read up to 582 ps against the 250 ps limit.
estimate_parasitics -global_routing
repair_design -slew_margin 20
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 20 -setup_margin 5
set_dont_use [get_lib_cells $hold_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_hold.rpt

check_placement -verbose
global_connect
write_db [stage_db 5_1_global_route]
write_guides $build/5_1_global_route.guide
