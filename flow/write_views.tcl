source flow/common.tcl
source flow/extract.tcl

# One corner a session: with both loaded, the fast view would get the slow clock-to-output and hide hold misses.
set corner $::env(CORNER)

# The views come from the final, routed vault with its extracted parasitics, so that the top's tree and hold repair
# see the latency and clock-to-output that the routed vault has. An earlier stage, for CI's early check, is
# estimated from placement.
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "6_final"}]
read_db [stage_db $stage]
read_libraries $corner
set_dont_use $dont_use

# VIEW CONSTRAINTS
# The views are characterized against CK_CMD alone, so the CK_DAT registers count as CK_CMD registers behind their
# clock gate, which is how the top times the DFI data ports. With CK_DAT declared, the model would have no arcs to
# those ports. Port budgets, drivers and derates stay out: the top applies its own, and a driving cell on the clock
# port would go into every arc. The scan enable is left free, so that the views keep the arcs of the scan inputs
# and the top's hold repair sees the chains that enter the vault.
create_clock -name CK_CMD -period 1176.5 [get_ports ck_cmd]
set_case_analysis 0 [get_ports scan_mode]
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  extract_routed $build/views_[string tolower $corner].spef
} else {
  set_parasitics
  estimate_parasitics -placement
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/vsc_vault.lef
}
write_timing_model -library_name vsc_vault_[string tolower $corner] $build/vsc_vault_[string tolower $corner].lib

# REGISTER LATENCY
# The top balances its own registers to the vault's registers, whose arrival behind the ck_cmd pin the model does
# not give as a number.
source /opt/signoff/sdc.tcl
set out [open $build/vsc_vault_latency_[string tolower $corner].txt w]
puts $out [format %.1f [mean_clock_arrival CK_CMD]]
close $out
