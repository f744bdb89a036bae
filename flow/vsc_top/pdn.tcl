source flow/common.tcl

read_db [stage_db 2_3_tapcell]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M8 and M9 carry the supply from the bumps and its pins are on M9. M7 straps bring it down to the M5 and M6
# straps of the top's own rows and to the M6 pins of each vault.
# V6 and V8 cuts get a wider pitch than pdngen's default, which the deck's via spacing rules refuse.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 20.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# VAULTS
define_pdn_grid -name vaults -macro -cells vsc_vault -voltage_domains CORE
add_pdn_connect -grid vaults -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The SRAMs block M1 to M4 only, so the top's M5 straps cross them and take their M4 rails. The grid's halo is half
# a row above and below: with the placement halo there, the rails of the row under each SRAM lost their vias
# along the macro and drew their current from its ends (VSS drop 2.31% at a clock buffer there, run T5).
set sram_grid_halo_y 0.27
define_pdn_grid -name srams -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [list $macro_halo_x $sram_grid_halo_y $macro_halo_x $sram_grid_halo_y]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_db 2_4_pdn]
