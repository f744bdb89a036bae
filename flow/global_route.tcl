source flow/common.tcl
source flow/$level/settings_route.tcl

read_db [stage_db 4_2_hold]
read_libraries SS
set ::clock_tree_built 1
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# The constraints are read once the router's parasitics are in, as in sign-off, so that the port budgets count from
# the registers' mean arrival on routed estimates.
estimate_parasitics -global_routing
read_constraints func
unset_case_analysis [get_ports $scan_enable]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_timing.rpt

check_placement -verbose
global_connect
write_db [stage_db 5_1_global_route]
write_guides $build/5_1_global_route.guide
