source flow/handoff_session.tcl

# PARASITICS
# The kit has one set of extraction rules, so a single extraction serves SS, TT and FF. The SS session extracts it,
# and the later sessions read it back.
set spef $out/${level}_ss_tt_ff.spef
if {$corner eq "SS"} {
  extract_routed $spef
} else {
  read_spef $spef
}

# LAYOUT AND NETLIST
# The constraints are written by flow/handoff_sdc.tcl, one session for each mode and corner.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  file copy -force $build/6_final.gds $out/$level.gds

  # Taps, fillers and decaps have no Liberty view and are left out of the netlist. The GDS keeps them.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![llength [get_lib_cells -quiet */[$master getName]]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/$level.v
}

# VIEW CONSTRAINTS
# As for the vault's views, each model is characterized against CK_CMD alone, so registers behind a divided clock's
# gate count as CK_CMD registers, and port budgets, drivers and derates are left to the chip. The scan enable is left
# free, so that the chip's scan inputs keep their arcs into the block.
create_clock -name CK_CMD -period 1176.5 [get_ports ck_cmd]
set_case_analysis 0 [get_ports scan_mode]
set_propagated_clock [all_clocks]
set period [get_property [get_clocks CK_CMD] period]

# CLOCK PIN SLEW
# The vault's pin takes the view slews of its settings. The top's ck_cmd takes the slew that the constraints' driving
# cell (BUFx4_ASAP7_75t_R) gives it with its routed load on the released top, the slower of rise and fall. The
# driving cell itself stays out of the session, since the model would count its delay into every arc. The timer
# gives the root clock mux's output the slowest slew of all its inputs, the constant ones included, so sck and
# scan_mode take the same slew and stay out of the tables. Otherwise the tree's delays would follow the data pins'
# slew.
if {$level eq "vsc_top"} {
  set clock_pins {ck_cmd sck scan_mode}
  set clock_slew {SS 15.5 TT 9.9 FF 7.0}
} else {
  set clock_pins {ck_cmd}
  set clock_slew $view_clock_slew
}
set_input_transition [dict get $clock_slew $corner] [get_ports $clock_pins]

set view_slews $::env(VIEW_SLEWS)
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni $clock_pins} {
    lappend data_inputs $port
  }
}

# The vault's base model and checks are those of its views, which the top was signed off with, and make takes them
# from the views folder. Only the top is characterized here.
if {$level eq "vsc_top"} {

  # BASE MODEL
  # The model gives the output arcs, the clock tree arcs and the pin capacitances. The chip's SDC derates those arcs
  # as it does any cell's.
  set_input_transition [lindex $view_slews 0] $data_inputs
  write_timing_model -library_name ${level}_$lower $models/${level}_${lower}_base.lib

  # SLEW-INDEXED CHECKS
  # As for the vault's views, each input's setup and hold checks are read from the timer at every slew of the vault's
  # view_slews, under 5% derates and with the input delay at 0, and flow/merge_views.py puts them into the model as
  # tables over the data pin's slew. The scan inputs are read with the scan enable held at 1, as shift mode times
  # them.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  proc check_row {port} {
    global period
    set row [list [get_full_name $port]]
    foreach edge {rise fall} {
      lappend row [format %.5f [expr {$period - [get_property $port slack_max_$edge]}]]
    }
    foreach edge {rise fall} {
      lappend row [format %.5f [expr {-[get_property $port slack_min_$edge]}]]
    }
    return [join $row " "]
  }

  set scan_inputs [get_ports scan_in*]
  set_input_delay 0 -clock CK_CMD $data_inputs
  foreach slew $view_slews {
    set_input_transition $slew $data_inputs
    set rows {}
    foreach port $data_inputs {
      if {![string match scan_in* [get_full_name $port]]} {
        lappend rows [check_row $port]
      }
    }
    set_case_analysis 1 [get_ports scan_en]
    foreach port $scan_inputs {
      lappend rows [check_row $port]
    }
    unset_case_analysis [get_ports scan_en]
    set checks [open $models/${level}_${lower}_checks_$slew.txt w]
    puts $checks [join $rows \n]
    close $checks
  }
  unset_input_delay -clock [get_clocks CK_CMD] $data_inputs
  unset_timing_derate
}

# EARLIEST OUTPUTS
# A model's output arc gives the latest arrival. The early view of each corner takes the earliest instead: each
# output's min less max arrival, by edge, is written here and added to its arcs by the merge. The data inputs stay
# at the last slew of the tables, as in the session that wrote the vault's views.
set_input_transition [lindex $view_slews end] $data_inputs
set_output_delay 0 -clock CK_CMD [all_outputs]
set offsets [open $models/${level}_${lower}_offsets.txt w]
foreach port [all_outputs] {
  set row [get_full_name $port]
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
close $offsets
