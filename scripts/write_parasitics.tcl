source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : [stage_db $stage]}]
set views [expr {[info exists ::env(FLAT_VIEWS)] ? $::env(FLAT_VIEWS) : "build/flat/$stage"}]
file mkdir $views

read_db $database
read_libraries SS
set_parasitics

# NETLIST
# Taps, fillers and decaps have no Liberty view and are left out of the netlist. The SPEF is written last, so a
# SPEF newer than its database stands for a complete pair.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/$level.v

# PARASITICS
# ASAP7 has one RC set, so one SPEF serves both corners. Before routing, the wires are estimated as the flow's own
# timing does at that stage. The constraints are read first because clock nets get their own wire RC.
switch -glob $stage {
  3_* -
  4_* {
    set ::clock_tree_built 1
    read_constraints func
    estimate_parasitics -placement -spef_file $views/$level.spef
  }
  5_1_* {
    set ::clock_tree_built 1
    read_constraints func
    estimate_parasitics -global_routing -spef_file $views/$level.spef
  }
  default {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/$level.spef
  }
}
puts "parasitics: $level $stage from $database into $views"
