# CLOCK TREE
# The SRAM clock pins are hung on the register tree one level early after the tree is built.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_root_drive_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set early_clock_pins {u_*_buffer_*/u_sram/u_macro/clk}
# Window of the SRAM clock pins' lead on the registers' mean arrival, in ps, and the sizes of the buffer that sets it,
# from the least delay into the 25 fF clock pin to the most (doc/clock_tree.rst).
set early_clock_lead {20.0 50.0}
set early_clock_lead_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set clock_padding_buffer BUFx2_ASAP7_75t_L
set hold_cells */HB*xp67_ASAP7_75t_*

# HOLD
# Margin of the hold repair at FF on placement estimates, in ps, and crossings whose hold uncertainty is raised for
# that repair. On the routed top of run T11, 22 of the 25 endpoints that extraction left under the routed ECO's 4 ps
# were CK_LNK port registers fed from CK_CMD. Their crossing is repaired at 20 ps of uncertainty instead of the SDC's
# 8 ps, so that it gets 22 ps of margin. Every other endpoint keeps 10 ps, since a uniform 15 ps would nearly double
# the hold cells (doc/clock_tree.rst).
set placed_hold_margin 10
set placed_hold_crossings {CK_CMD CK_LNK 20}

# ROUTING
set routing_adjustment 0.25
set route_threads 14
# Setup margin of the repair on global-route parasitics.
set grt_setup_margin 20
