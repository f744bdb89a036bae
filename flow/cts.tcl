source flow/common.tcl
source flow/$level/settings_route.tcl

read_db [stage_db 3_3_place]
read_libraries SS
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement
read_constraints func

# SCAN ENABLE TREE
# Func mode holds scan_en by case analysis, so placement left it as one unbuffered net. With the case lifted here
# and in the repair below, electrical repair builds its tree and the shift paths get hold repair. Where the level's
# settings give scan_enable_bin, the tree's leaves are first built by location (flow/scan_enable_tree.tcl).
unset_case_analysis [get_ports $scan_enable]
if {[info exists scan_enable_bin]} {
  source flow/scan_enable_tree.tcl
}
estimate_parasitics -placement
repair_design
detailed_placement

# EARLY SINKS
# Pins that the level clocks ahead of its registers are taken off the clock before the tree is built, so the tree
# builder neither balances them nor gives them a macro tree of their own. The level's clock script hangs them back.
set early_sinks {}
foreach pattern $early_clock_pins {
  foreach pin [get_pins $pattern] {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    lappend early_sinks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build/reports/4_1_tree_latency.rpt

# LATENCY PLAN
source flow/$level/clock.tcl
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The constraints are read again with the tree built, so port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
estimate_parasitics -placement
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 15 -setup_margin 10
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
global_connect

write_db [stage_db 4_1_cts]
