source flow/common.tcl

read_lefs
read_libraries SS
read_verilog $build/1_synth.v
link_design vsc_vault

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

source flow/vsc_vault/pins.tcl

write_db [stage_db 2_1_floorplan]
