# A second build of both levels keeps its hand-off folders under its own flow folders.
set flow_dir build/flow_vsc_top
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set vault_dir build/flow_vsc_vault
if {[info exists ::env(VAULT_DIR)]} {
  set vault_dir $::env(VAULT_DIR)
}
set top_handoff $flow_dir/handoff
set vault_handoff $vault_dir/handoff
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
# The kit's cells and SRAM, and the vault's hand-off Liberty, at the session's corner alone. The vault's early view
# serves the min paths and its late view the max paths, since a model's output arcs hold only one arrival.
suppress_msg 1212
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty [need_file $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release]
  }
}
read_liberty [need_file $lib_dir/fakeram7_64x256.lib]
read_liberty -min [need_file $vault_handoff/vsc_vault_${lower}_early.lib]
read_liberty -max [need_file $vault_handoff/vsc_vault_${lower}_late.lib]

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
# The hand-off SDC of each mode and corner names the reference register of every port budget that sign-off chose at
# that corner, and needs nothing outside its folder. The SPEF is read again after the SDC, because a port load set
# after a SPEF is timed wrongly until that net's SPEF is read again.
set spef [need_file $top_handoff/vsc_top_ss_tt_ff.spef]
read_spef $spef
set sdc [need_file $top_handoff/vsc_top_${mode}_$lower.sdc]
read_sdc $sdc
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# SHIFT MODE CLOCK GATE
# This OpenSTA passes no rising edge through an integrated clock gate whose test enable is held at 1 by case
# analysis, so every register behind the CK_LNK gate would lose its clock in shift mode and drop out of the report.
# scan_mode is left free here, as in the flat timing, and takes the budget of the other shift-mode inputs, so that
# the gate's test-enable check is timed too. The budget counts from the SCK reference register that the SDC names.
# The root clock mux keeps the select values that scan_mode gives it, because its arcs depend on them: free, they
# read the capture clock 0.9 ps late at SS (T16).
if {$mode eq "shift"} {
  set mux_select {}
  foreach pin [get_pins -filter "direction == input" u_clocks/u_root_mux/u_gate/*] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      lappend mux_select $value $pin
    }
  }
  if {[llength $mux_select] != 4} {
    error "the root clock mux has [expr {[llength $mux_select] / 2}] constant inputs in shift mode, expected 2"
  }
  unset_case_analysis [get_ports scan_mode]
  foreach {value pin} $mux_select {
    set_case_analysis $value $pin
  }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {match pin} [regexp -all -inline {\-clock SCK -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    lappend pins $pin
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] != 1} {
    error "$sdc names [llength $pins] reference registers of SCK, expected one"
  }
  set outside [list -clock SCK -reference_pin [get_pins [lindex $pins 0]]]
  set shift_budget [expr {0.3 * [get_property [get_clocks SCK] period]}]
  set_input_delay {*}$outside -max $shift_budget [get_ports scan_mode]
  set_input_delay {*}$outside -min 0 [get_ports scan_mode]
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
# Over the whole top, and over the paths through the vault pins, which flat timing reports as its boundary rows.
set_cmd_units -time ps
set name ${mode}_$lower
set boundary [get_pins -filter "name != ck_cmd" {u_vault_0/* u_vault_1/* u_vault_2/* u_vault_3/*}]
proc worst_path {side args} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

foreach {side check} {max setup min hold} {
  foreach {label through} [list worst {} boundary [list -through $boundary]] {
    set worst [worst_path $side {*}$through]
    if {$worst eq ""} {
      error "no $check path ($label) in $mode mode at $corner"
    }
    puts [format "%-8s %-5s %-5s %s %+9.3f ps at %s" $label $check $mode $corner [get_property $worst slack] \
      [get_full_name [get_property $worst endpoint]]]
  }
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/${name}_$check.rpt
  report_checks -path_delay $side -through $boundary -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/${name}_boundary_$check.rpt
}
