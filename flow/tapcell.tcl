source flow/common.tcl

read_db [stage_db 2_2_scan_replace]

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

write_db [stage_db 2_3_tapcell]
