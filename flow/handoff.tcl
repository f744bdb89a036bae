source flow/common.tcl
source flow/extract.tcl

# One corner a session, so each timing view carries only its own corner's delays.
set corner $::env(CORNER)
set out $build/handoff
file mkdir $out

read_db [stage_db 6_final]
read_libraries $corner

# VIEW CONSTRAINTS
# The view is characterized against CK_CMD alone, so registers behind a divided clock's gate count as CK_CMD
# registers, and port budgets and drivers are left to the level above. The integration notes give the ports' clocks.
create_clock -name CK_CMD -period 1176.5 [get_ports ck_cmd]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# PARASITICS
# The kit has one set of extraction rules for every corner.
extract_routed $out/$level.spef

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  write_verilog $out/$level.v
  file copy -force constraints/$level/func.sdc constraints/$level/shift.sdc $out
  file copy -force $build/6_final.gds $out/$level.gds
}
write_timing_model -library_name ${level}_[string tolower $corner] $out/${level}_[string tolower $corner].lib
