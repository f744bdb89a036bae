source flow/common.tcl
source flow/$level/settings_route.tcl
source flow/clock_balance.tcl

read_db [stage_db 4_1_cts_tree]
read_libraries SS
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder fails its characterization when it runs a second time in one session (CTS-0065), so the gated
# branches are built here, in a session of their own, with the gates that flow/cts.tcl took off the clock. Dummy
# loads are left out, because the builder numbers them from 0 again and stopped on the first name that the free
# tree already had (Signal 11 in placeDummyCell). Each gate gets a tree of its own and then goes where a free branch
# of its domain has a buffer. From there it climbs, drops or takes padding until its registers' mean arrival is
# within 10 ps of the mean of the free registers on its clock.
set block [ord::get_db_block]
set gates {}
set gate_nets {}
set channel [open $build/4_1_cts_gates.txt]
while {[gets $channel line] >= 0} {
  lassign $line name net
  lappend gates [$block findInst $name]
  lappend gate_nets $net
}
close $channel
set report [open $build/reports/4_1_clock_gates.rpt w]
puts $report [format "%-32s %-32s %-7s %9s %17s %6s %6s %6s %9s %9s %7s" gate output_net clock registers \
  location_um above below free group_ps free_ps gap_ps]
if {[llength $gates]} {
  foreach gate $gates name $gate_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "clock gate [$gate getName]: its clock net $name is gone"
    }
    [$gate findITerm CLK] connect $net
  }
  clock_tree_synthesis -clk_nets [join [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}] " "] \
    -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -repair_clock_nets -dont_use_dummy_load
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set groups {}
  set gated {}
  foreach gate $gates name $gate_nets {
    set pins [lmap pair [lindex [tree_levels [[$gate findITerm GCLK] getNet]] 1] {sta_pin [lindex $pair 0]}]
    set clocks [lsort -unique [lmap pin $pins {get_name [get_property $pin clocks]}]]
    if {[llength $clocks] != 1} {
      error "clock gate [$gate getName]: its registers have the clocks {$clocks}"
    }
    set levels [level_gate $gate [lindex [domain_root [$block findNet $name]] 0]]
    dict set groups [$gate getName] [list $gate [lindex $clocks 0] $pins $levels]
    foreach pin $pins {
      dict set gated [get_full_name $pin] 1
    }
  }
  set free [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [dict exists $gated [get_full_name $pin]]} continue
    if {![is_register [[db_iterm $pin] getInst]]} continue
    dict lappend free [get_name $clocks] $pin
  }

  dict for {name entry} $groups {
    lassign $entry gate clock pins levels
    set gap [balance_clock_input [$gate findITerm CLK] [list group_gap $pins [dict get $free $clock]] \
      [file dirname $name] 10.0 1]
    lassign [$gate getLocation] x y
    set micron [$block getDbUnitsPerMicron]
    puts $report [format "%-32s %-32s %-7s %9d %8.2f,%8.2f %6d %6d %6d %9.1f %9.1f %7.1f" $name \
      [[[$gate findITerm GCLK] getNet] getName] $clock [llength $pins] [expr {double($x) / $micron}] \
      [expr {double($y) / $micron}] [lindex [domain_root [[$gate findITerm CLK] getNet]] 1] [lindex $levels 1] \
      [lindex $levels 2] [pin_arrival $pins] [pin_arrival [dict get $free $clock]] $gap]
  }
}
close $report
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# The constraints are read again with the tree built, so port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints func
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
estimate_parasitics -placement
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 15 -setup_margin 10
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
global_connect

write_db [stage_db 4_1_cts]
