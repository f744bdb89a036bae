# OUTLINE
# From south to north: the DFI buffer channel, the vault row, the channel under the buffer band, two SRAMs in each
# vault's column, and the link region. The macros' lower edges and the die's height are rounded up to multiples of
# 2.16 um, a row pair and an M4 pitch multiple, so the vaults and SRAMs land on the top's rows and their M4 pins on
# the top's tracks. The channel and link heights are therefore least values.
set grid_step 2.16
set dfi_channel 4.32
set band_channel 6.48
set link_region 20.16

# The vaults reach the die's east and west edges, so the core keeps a margin only at the north and south edges,
# where the outer supply rails need room for their vias.
set core_margin 0.54
set macro_halo_x 2.0
set macro_halo_y 0.54
set place_density 0.70

# PINS
set pin_layers {M3 M4 M5 M6}
# Vault k's chains are scan bits 8k+8 to 8k+15. The pins of vault 0 stand west, those of vault 3 east and those of
# vaults 1 and 2 south, each near its copy's own scan pins. The top's chains, bits 0 to 7, enter west and leave east
# beside the link region.
set pin_sides {
  lnk_* north
  dfi* south
  {scan_*\[[89]\]} west {scan_*\[1[0-5]\]} west
  {scan_*\[1[6-9]\]} south {scan_*\[2[0-9]\]} south {scan_*\[3[01]\]} south
  {scan_*\[3[2-9]\]} east
  scan_out* east
  * west
}

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set supply_pin_layers {M8 M9}

# SCAN
set scan_chains 8
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set sync_first_stages {u_resets/u_sync/*u_first}
