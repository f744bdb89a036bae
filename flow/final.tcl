source flow/common.tcl

read_db [stage_db 5_3_eco]
read_libraries SS
set ::clock_tree_built 1
read_constraints func

# FILL
# Each threshold flavour's rows take fillers of the same implant. Decap cells are left out, since they can break
# spacing to wires that are already routed.
set fillers {}
foreach vt $vts {
  lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# CHECKS
check_placement -verbose
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "unrouted net [$net getName]"
    incr unrouted
  }
}
if {$unrouted} {
  error "$unrouted nets have no wiring"
}

# VIEWS
write_db [stage_db 6_final]
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_sdc -no_timestamp $build/6_final.sdc
