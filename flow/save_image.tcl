source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_3_place"}]
read_db [stage_db $stage]
write_def $build/$stage.def

# KLayout draws the DEF with the cells' LEF views. It reads relative LEF paths from the DEF's folder.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "vsc_top"} {
  lappend lefs $platform/lef/fakeram7_64x256.lef [file normalize build/flow_vsc_vault/vsc_vault.lef]
}
exec klayout -zz -r flow/layout_image.py -rd def_file=$build/$stage.def -rd lefs=[join $lefs ,] \
  -rd image=$build/$stage.png
