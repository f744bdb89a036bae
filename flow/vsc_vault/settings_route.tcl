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
