# CLOCK TREE
# Strong leaf buffers keep the clock-pin slew under 60 ps at TT. Clock wires are estimated on M5.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set early_clock_pins {}
set clock_padding_buffer BUFx2_ASAP7_75t_L
set hold_cells */HB*xp67_ASAP7_75t_*

# HOLD
# Margin of the hold repair at FF on placement estimates, in ps. Near the margin the largest gap between estimated
# and extracted hold on the routed vault of run R3 was 8.3 ps, and 4 ps for the routed ECO comes on top
# (doc/clock_tree.rst).
set placed_hold_margin 13
set placed_hold_crossings {}

# ROUTING
set routing_adjustment 0.25
set route_threads 8
# Setup margin of the repair on global-route parasitics: the routed and extracted vault of run R1 read 28 ps less
# slack than its global route.
set grt_setup_margin 30

# SCAN ENABLE TREE
# Leaves by location (flow/scan_enable_tree.tcl): squares of 9 um hold about 50 scan flops, cut into leaves of at
# most 32 SE pins, the fanout limit. On the placed vault of run R13 a BUFx4 leaf gave SE pins 159 ps of slew at SS
# in shift mode, against the 250 ps limit, with room for routed wires; a BUFx3 gave 206 ps and BUFx2 over 250.
set scan_enable_leaf_cell BUFx4_ASAP7_75t_R
set scan_enable_mid_cell BUFx4_ASAP7_75t_R
set scan_enable_bin 9.0
set scan_enable_leaf_loads 32
set scan_enable_mid_bin 24.0
set scan_enable_mid_loads 24
