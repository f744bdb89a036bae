source flow/common.tcl

# The ECO's database against the released one: cells that are new, and the places of cells that were removed.
read_db [stage_db 6_final]
write_def $build/6_final.def
set released [odb::dbDatabase_create]
odb::read_db $released $::env(ECO_START)
set released_block [[$released getChip] getBlock]
set block [ord::get_db_block]

proc is_fill {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

set marks [open $build/6_final_eco_marks.txt w]
foreach inst [$block getInsts] {
  if {[is_fill $inst] || [$released_block findInst [$inst getName]] ne "NULL"} continue
  puts $marks "added [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]"
}
foreach inst [$released_block getInsts] {
  if {[is_fill $inst] || [$block findInst [$inst getName]] ne "NULL"} continue
  puts $marks "removed [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]"
}
close $marks

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
exec klayout -zz -r flow/eco_image.py -rd def_file=$build/6_final.def -rd lefs=[join $lefs ,] \
  -rd marks=$build/6_final_eco_marks.txt -rd image=$build/6_final_eco.png
