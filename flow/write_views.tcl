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

# SLEW-INDEXED CHECKS
# The model gives each input's setup and hold check as one number, taken at the input slew of the session. One model
# is written at each slew of view_slews, and flow/merge_views.py joins them into tables over the data pin's slew, so
# that the top's timer sees the cost of a slow edge at a vault input. On the routed top of run T11, 497 of the 1,916
# vault input pins had more than 60 ps at SS, up to 233 ps, too many to hold to a sharp edge by buffering. The
# clock pin is characterized at the slew that the top's vault clock buffers give it.
file mkdir $build/views
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ne "ck_cmd"} {
    lappend data_inputs $port
  }
}
set_input_transition [dict get $view_clock_slew $corner] [get_ports ck_cmd]
foreach slew $view_slews {
  set_input_transition $slew $data_inputs
  write_timing_model -library_name vsc_vault_[string tolower $corner] $build/views/vsc_vault_[string tolower $corner]_$slew.lib
}

# REGISTER LATENCY
# The top balances its own registers to the vault's registers, whose arrival behind the ck_cmd pin the model does
# not give as a number.
source /opt/signoff/sdc.tcl
set out [open $build/vsc_vault_latency_[string tolower $corner].txt w]
puts $out [format %.1f [mean_clock_arrival CK_CMD]]
close $out
