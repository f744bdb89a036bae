# OUTLINE
# W is 1125 sites (60.75 um) and the height 2W is 450 rows. The first placement at QUEUE_DEPTH 16 held about
# 4260 um2 of cells, and the tree and hold buffers add about 5%, which makes 62% of this core.
set die_width 60.750
set die_height 121.500
set core_margin 0.540
set macro_halo_x 2.0
set macro_halo_y 2.0
set place_density 0.70

# PINS
set pin_layers {M3 M5}
set pin_sides {dfi_* south scan_in* south scan_out* south * north}

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set top_signal_layer M6
set supply_pin_layers M6

# SCAN
set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stages {}

# VIEWS
# Input slews of the check tables, in ps, up to the top's transition limit, and the slew at the vault clock pin at
# each corner. The pin drives one buffer (flow/vsc_vault/clock.tcl), about 3 fF with its wire, and the top's
# BUFx12f_ASAP7_75t_L right above it gives 10.5, 7.6 and 6.3 ps into 3 fF from a 40 ps input edge at SS, TT and FF
# (its Liberty tables, read by sta on that one cell). Against the 16.39 fF that the pin carried before, the routed
# top of run T11 read 25, 20 and 15 ps there.
set view_slews {5 20 40 80 160 250}
set view_clock_slew {SS 11 TT 8 FF 6}
