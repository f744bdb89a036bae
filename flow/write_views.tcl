source flow/common.tcl

# One corner a session: with both loaded, the fast view would get the slow clock-to-output and hide hold misses.
set corner $::env(CORNER)

read_db [stage_db 3_3_place]
read_libraries $corner
set_parasitics
set_dont_use $dont_use

# VIEW CONSTRAINTS
# The views are characterized against CK_CMD alone, so the CK_DAT registers count as CK_CMD registers behind their
# clock gate, which is how the top times the DFI data ports. With CK_DAT declared, the model would have no arcs to
# those ports. Port budgets, drivers and derates stay out: the top applies its own, and a driving cell on the clock
# port would go into every arc.
create_clock -name CK_CMD -period 1176.5 [get_ports ck_cmd]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PROVISIONAL TREE
# The placed vault has no clock tree yet, and a model of it would put 2 ns of unbuffered clock net on every arc.
# A tree built here, and not saved, gives the view the insertion delay and pin load that the finished vault will
# have.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/vsc_vault.lef
}
write_timing_model -library_name vsc_vault_[string tolower $corner] $build/vsc_vault_[string tolower $corner].lib
