set top_handoff $::env(TOP_HANDOFF)
set vault_handoff $::env(VAULT_HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
set lower [string tolower $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

proc need_file {file} {
  if {![file readable $file] || [file size $file] == 0} {
    error "missing or empty input $file"
  }
  return $file
}

# LIBRARIES
# The kit's cells and SRAM, and the vault's hand-off Liberty, at the session's corner alone.
suppress_msg 1212
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty [need_file $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release]
  }
}
read_liberty [need_file $lib_dir/fakeram7_64x256.lib]
read_liberty [need_file $vault_handoff/vsc_vault_$lower.lib]

# NETLIST
# A cell that links as a black box would drop its arcs without an error, so every leaf must have a Liberty view.
read_verilog [need_file $top_handoff/vsc_top.v]
link_design vsc_top
set black_boxes {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend black_boxes [get_full_name $cell]
  }
}
if {[llength $black_boxes]} {
  error "[llength $black_boxes] cells without a Liberty view ([lindex $black_boxes 0] ...)"
}

# PARASITICS AND CONSTRAINTS
# The parasitics come before the constraints, as in sign-off: the port budgets count from the register nearest the
# mean clock arrival, which the SDC chooses when it is read, with the tree taken as built. The SPEF is read again
# after the SDC, because a port load set after a SPEF is timed wrongly until that net's SPEF is read again.
set spef [need_file $top_handoff/vsc_top_ss_tt_ff.spef]
read_spef $spef
set ::clock_tree_built 1
read_sdc [need_file $top_handoff/vsc_top_$mode.sdc]
set_propagated_clock [all_clocks]
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# SHIFT MODE CLOCK GATE
# This OpenSTA passes no rising edge through an integrated clock gate whose test enable is held at 1 by case
# analysis, so every register behind the CK_LNK gate would lose its clock in shift mode and drop out of the report.
# scan_mode is left free here, as in the flat timing, and takes the budget of the other shift-mode inputs, so that
# the gate's test-enable check is timed too.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
  set shift_budget [expr {0.3 * [get_property [get_clocks SCK] period]}]
  set_input_delay {*}[at_mean_arrival SCK] -max $shift_budget [get_ports scan_mode]
  set_input_delay {*}[at_mean_arrival SCK] -min 0 [get_ports scan_mode]
}
read_spef $spef
report_parasitic_annotation

# CONSTRAINED ENDPOINTS
# An endpoint whose register lost its clock edge, or that no constraint reaches, would drop out of the worst slack
# without a word, so the run stops on any. check_setup also lists the reset synchronizers' first stages, whose only
# bound is a set_max_delay, and in func mode the scan inputs' false paths, so an endpoint with a timed setup path or
# reached only from scan_in is not counted.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained {}
foreach line [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end] {
  set endpoint [get_pins -quiet [string trim $line]]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet [string trim $line]]
  }
  if {[llength $endpoint] && [llength [find_timing_paths -path_delay max -to $endpoint]]} {
    continue
  }
  set starts [lmap start [get_fanin -to $endpoint -startpoints_only -flat] {get_full_name $start}]
  if {![llength $starts] || [llength [lsearch -all -inline -not $starts scan_in*]]} {
    lappend unconstrained "[string trim $line] from [lindex $starts 0]"
  }
}
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints in $mode mode ([lindex $unconstrained 0] ...)"
}

# WORST SLACK
set_cmd_units -time ps
set name ${mode}_$lower
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $check path in $mode mode at $corner"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts [format "worst %-5s %-5s %s %+9.3f ps at %s" $check $mode $corner [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/${name}_$check.rpt
}
