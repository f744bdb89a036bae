source flow/common.tcl

# SPARE MAP
# Macros, the level's own cells, each spare cluster's outline and the circle of 20 um around its centre, drawn by
# the region picture's KLayout script.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_3_place"}]
read_db [stage_db $stage]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

set out [open $build/${stage}_spares.txt w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set clusters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix]} {
    if {[dict exists $clusters $prefix]} {
      lassign [dict get $clusters $prefix] x0 y0 x1 y1
      dict set clusters $prefix [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set clusters $prefix [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  }
  set region [expr {[$master getName] eq "vsc_vault" ? "vault" : [$master isBlock] ? "sram" : "other"}]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $region [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] \
    [um [$box yMax]]]
}
# Each cluster is drawn at least 2 um across so that it shows at the die's scale.
dict for {prefix box} $clusters {
  lassign [lmap value $box {um $value}] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set half_x [expr {max(1.0, ($x1 - $x0) / 2)}]
  set half_y [expr {max(1.0, ($y1 - $y0) / 2)}]
  puts $out [format "reach %.3f %.3f %.3f %.3f" [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]]
  puts $out [format "spare %.3f %.3f %.3f %.3f" [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] \
    [expr {$y + $half_y}]]
}
close $out
puts "spare map: [dict size $clusters] clusters"
exec klayout -zz -r flow/region_image.py -rd boxes=$build/${stage}_spares.txt -rd image=$build/${stage}_spares.png
