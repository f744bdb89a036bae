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

# BASE MODEL
# Output arcs, clock tree arcs and pin capacitances come from the model. The top's SDC derates those arcs as it
# does any cell's.
set lower [string tolower $corner]
file mkdir $build/views
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ne "ck_cmd"} {
    lappend data_inputs $port
  }
}
set_input_transition [dict get $view_clock_slew $corner] [get_ports ck_cmd]
set_input_transition [lindex $view_slews 0] $data_inputs
write_timing_model -library_name vsc_vault_$lower $build/views/vsc_vault_${lower}_base.lib

# SLEW-INDEXED CHECKS
# The model gives each input's setup and hold check as one number, taken at the input slew of its session, and it
# ignores derates. Each check is therefore read here from the timer at every slew of view_slews, under the top's 5%
# derates, with the input delay at 0: the setup check is the period less the setup slack and the hold check the
# negative hold slack, by edge of the data pin. flow/merge_views.py puts them into the model as tables over the data
# pin's slew, so that the top's timer sees what a slow edge at a vault input costs, and the vault's own on-chip
# variation, which no derate of the top reaches. On the routed top of run T11, 497 of the 1,916 vault input pins had
# more than 60 ps at SS, up to 233 ps, too many to hold to a sharp edge by buffering. The clock pin is characterized
# at the slew that the top's vault clock buffers give it.
set period [get_property [get_clocks CK_CMD] period]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The scan inputs are read with the scan enable held at 1, since they are timed only in shift mode, where the scan
# flops' SI checks are those of an enabled scan path (6.75 ps longer at SS on run R3 than with the enable free).
proc check_row {name} {
  global period
  set port [get_ports $name]
  set row [list $name]
  foreach edge {rise fall} {
    lappend row [format %.5f [expr {$period - [get_property $port slack_max_$edge]}]]
  }
  foreach edge {rise fall} {
    lappend row [format %.5f [expr {-[get_property $port slack_min_$edge]}]]
  }
  return [join $row " "]
}

set_input_delay 0 -clock CK_CMD $data_inputs
foreach slew $view_slews {
  set_input_transition $slew $data_inputs
  set rows {}
  set scan_names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "ck_cmd"} continue
    if {[string match scan_in* [$bterm getName]]} {
      lappend scan_names [$bterm getName]
    } else {
      lappend rows [check_row [$bterm getName]]
    }
  }
  set_case_analysis 1 [get_ports scan_en]
  foreach name $scan_names {
    lappend rows [check_row $name]
  }
  unset_case_analysis [get_ports scan_en]
  set checks [open $build/views/vsc_vault_${lower}_checks_$slew.txt w]
  puts $checks [join $rows \n]
  close $checks
}
unset_input_delay -clock [get_clocks CK_CMD] $data_inputs
unset_timing_derate

# EARLIEST OUTPUTS
# A model's output arc gives the latest arrival, which is right for setup and up to 12.5 ps late for hold (run R3, FF).
# The view of the hold corner takes the earliest: each output's min less max arrival, by edge, is written here and
# added to its arcs by the merge.
set offsets [open $build/views/vsc_vault_${lower}_offsets.txt w]
if {$corner eq "FF"} {
  set period [get_property [get_clocks CK_CMD] period]
  set_output_delay 0 -clock CK_CMD [all_outputs]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set row [$bterm getName]
    set port [get_ports $row]
    foreach edge {rise fall} {
      set late [get_property $port slack_max_$edge]
      set early [get_property $port slack_min_$edge]
      if {$late eq "INF" || $early eq "INF"} {
        set row ""
        break
      }
      lappend row [format %.3f [expr {$early - ($period - $late)}]]
    }
    if {$row ne ""} {
      puts $offsets [join $row " "]
    }
  }
  unset_output_delay -clock [get_clocks CK_CMD] [all_outputs]
}
close $offsets

# REGISTER LATENCY
# The top balances its own registers to the vault's registers, whose arrival behind the ck_cmd pin the model does
# not give as a number.
source /opt/signoff/sdc.tcl
set out [open $build/vsc_vault_latency_[string tolower $corner].txt w]
puts $out [format %.1f [mean_clock_arrival CK_CMD]]
close $out
