source flow/common.tcl

read_db [stage_db 2_3_tapcell]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 follow the rows. M5 and M6 straps carry the supply from the top's M7 vias, and M6 holds the pins.
define_pdn_grid -name vault -voltage_domains CORE -pins M6
add_pdn_stripe -grid vault -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid vault -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid vault -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid vault -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid vault -layers {M1 M2}
add_pdn_connect -grid vault -layers {M2 M5}
add_pdn_connect -grid vault -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db [stage_db 2_4_pdn]
