source flow/common.tcl
source flow/$level/settings_route.tcl
source flow/clock_balance.tcl

read_db [stage_db 3_3_place]
read_libraries SS
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement
read_constraints func

# SCAN ENABLE TREE
# Func mode holds scan_en by case analysis, so placement left it as one unbuffered net. With the case lifted here
# and in the repair below, electrical repair builds its tree and the shift paths get hold repair.
unset_case_analysis [get_ports $scan_enable]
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

# GROUP CLOCK GATES
# The tree builder puts the gates of register groups on a macro tree of their own and balances their branches
# against the free registers only coarsely, with delay buffers in front of the gates. Each gate is placed in the
# middle of its registers instead and taken off the clock, so that the builder sees the free registers alone.
# flow/cts_gates.tcl hangs the gates back once the level's latency plan is in place.
set gates [group_gates]
place_gates $gates
detailed_placement
set gate_nets {}
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  lappend gate_nets [[$clock_pin getNet] getName]
  $clock_pin disconnect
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
write_db [stage_db 4_1_cts_tree]
set channel [open $build/4_1_cts_gates.txt w]
foreach gate $gates name $gate_nets {
  puts $channel [list [$gate getName] $name]
}
close $channel
