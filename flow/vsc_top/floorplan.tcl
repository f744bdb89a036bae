source flow/common.tcl

read_lefs
read_libraries SS
read_verilog $build/1_synth.v
link_design vsc_top

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# OUTLINE
# The die is four vaults wide, and its height follows from the macros' own sizes.
set vault_master [$db findMaster vsc_vault]
set sram_master [$db findMaster fakeram7_64x256]
set vault_width [expr {double([$vault_master getWidth]) / $micron}]
set vault_height [expr {double([$vault_master getHeight]) / $micron}]
set sram_width [expr {double([$sram_master getWidth]) / $micron}]
set sram_height [expr {double([$sram_master getHeight]) / $micron}]

set vault_y $dfi_channel
set read_y [snap [expr {$vault_y + $vault_height + $band_channel}] $grid_step]
set write_y [snap [expr {$read_y + $sram_height}] $grid_step]
# The vaults repeat at a multiple of 0.144 um, the common pitch of the M3 and M5 tracks that hold their pins, so
# every copy's pins sit on the top's tracks exactly as vault 0's do. The 60.75 um vault leaves 18 nm between copies.
# Off this pitch, the router found no access point for a pin of vaults 1 to 3 (DRT-0073).
set vault_pitch [snap $vault_width 0.144]
set die_width [expr {3 * $vault_pitch + $vault_width}]
set die_height [snap [expr {$write_y + $sram_height + $link_region}] $grid_step]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Vault k sits at the south edge, vault 0 at the west. Its column holds the write buffer over the read-return
# buffer, both unrotated at the east side, so their M4 pins on the west edge face the column's logic strip.
proc place_fixed {name x y} {
  global block micron
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst setOrient R0
  $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $inst setPlacementStatus FIRM
}

set site_width 0.054
for {set k 0} {$k < 4} {incr k} {
  set column_x [expr {$k * $vault_pitch}]
  place_fixed u_vault_$k $column_x $vault_y
  set sram_x [expr {floor(($column_x + $vault_width - $sram_width) / $site_width) * $site_width}]
  place_fixed u_read_buffer_$k/u_sram/u_macro $sram_x $read_y
  place_fixed u_write_buffer_$k/u_sram/u_macro $sram_x $write_y
}

# VAULT LAYERS
# Each vault routes its signals on M1 to M6. The abstract of its tree stage, before routing, blocks only the layers
# that already hold shapes, so the others are blocked here over every copy.
set vault_blocked {}
foreach obstruction [$vault_master getObstructions] {
  dict set vault_blocked [[$obstruction getTechLayer] getName] 1
}
set tech [$db getTech]
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {[dict exists $vault_blocked $layer]} continue
  for {set k 0} {$k < 4} {incr k} {
    set box [[$block findInst u_vault_$k] getBBox]
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "vault layers: $layer blocked over the vaults"
}

source flow/vsc_top/pins.tcl

write_db [stage_db 2_1_floorplan]
