source flow/common.tcl
source flow/$level/settings_route.tcl

read_db [stage_db 5_1_global_route]
read_guides $build/5_1_global_route.guide
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 10 -verbose 1

write_db [stage_db 5_2_route]
