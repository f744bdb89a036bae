source flow/common.tcl

set view $::env(GAP_VIEW)
set lists $build/reports/hold_gap

proc list_file {view mode} {
  global lists
  return ${lists}_${view}_$mode.txt
}

# VIEWS
# Each view is one database and one source of parasitics, read at FF in one mode a session, with the scan enable
# (and scan_mode in shift) left free as in the hold stage. The routed database is seen both ways, so the error of
# the placement estimate is measured apart from the cells that the global-route repair changes. The routed SPEF is
# the one that flow/eco.tcl extracts from 5_2_route. Extraction has a single RC corner, so it serves FF as well.
set views {
  hold           {4_2_hold estimate}
  route_estimate {5_2_route estimate}
  route          {5_2_route 5_3_eco_before.spef}
  final          {6_final 6_final_ff.spef}
}

if {$view ne "compare"} {
  set mode $::env(HOLD_MODE)
  lassign [dict get $views $view] stage parasitics
  read_db [stage_db $stage]
  read_libraries FF
  set_parasitics
  set ::clock_tree_built 1

  # The parasitics come before the constraints, which pick the port budgets' reference register from the clock
  # arrivals.
  if {$parasitics eq "estimate"} {
    estimate_parasitics -placement
  } else {
    read_spef $build/$parasitics
  }
  read_constraints $mode
  unset_case_analysis [get_ports $scan_enable]
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_mode]
  }
  report_worst_slack -min -digits 2

  # ENDPOINTS
  # Every data input of a register or a macro, and every output port.
  set out [open [list_file $view $mode] w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        puts $out [format "%s %.2f" [get_full_name $pin] $slack]
        incr count
      }
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    set slack [get_property $port slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      puts $out [format "%s %.2f" [get_full_name $port] $slack]
      incr count
    }
  }
  close $out
  puts "hold gap: $count endpoints in [list_file $view $mode]"
  exit
}

# COMPARISON
# The gap is the estimated hold slack less the extracted one, so a positive gap is slack that the route takes away.
# It is taken over endpoints that the estimate puts under near_limit ps, where a margin can matter. A margin M
# would leave an endpoint at the larger of M and its estimate, and at that less its gap after the route.
set near_limit 40.0
set floor 4.0
set margins {10 15 20 25}

proc read_list {file} {
  if {![file exists $file]} {
    error "hold gap: $file is missing; run the view that writes it"
  }
  set slacks [dict create]
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "hold gap: line not understood in $file: $line"
    }
    dict set slacks {*}$line
  }
  close $in
  return $slacks
}

proc quantile {sorted fraction} {
  set index [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted $index]
}

set report [open ${lists}.txt w]
foreach mode {func shift} {
  foreach view [dict keys $views] {
    set slacks($view) [read_list [list_file $view $mode]]
  }
  foreach {label estimate extracted} {
    "same database (5_2_route)" route_estimate route
    "hold stage to route (4_2_hold, 5_2_route)" hold route
  } {
    set gaps {}
    set missing 0
    dict for {pin slack} $slacks($estimate) {
      if {$slack >= $near_limit} continue
      if {![dict exists $slacks($extracted) $pin]} {
        incr missing
        continue
      }
      lappend gaps [expr {$slack - [dict get $slacks($extracted) $pin]}]
    }
    if {![llength $gaps]} {
      error "hold gap: no endpoint under $near_limit ps in $mode mode"
    }
    set gaps [lsort -real $gaps]
    set line [format "%s %-5s %-42s endpoints %5d  unmatched %4d  gap ps: median %6.2f  p95 %6.2f  p99 %6.2f  max %6.2f" \
                $level $mode $label [llength $gaps] $missing [quantile $gaps 0.5] [quantile $gaps 0.95] \
                [quantile $gaps 0.99] [lindex $gaps end]]
    puts $line
    puts $report $line
  }

  # Endpoints under the floor after the route, measured for the margin in use and predicted for the others.
  set measured 0
  foreach margin $margins {
    set under($margin) 0
  }
  dict for {pin slack} $slacks(hold) {
    if {![dict exists $slacks(route) $pin]} continue
    set routed [dict get $slacks(route) $pin]
    if {$routed < $floor} {
      incr measured
    }
    foreach margin $margins {
      if {max($slack, $margin) - ($slack - $routed) < $floor} {
        incr under($margin)
      }
    }
  }
  set line [format "%s %-5s under %.0f ps after the route: measured %d" $level $mode $floor $measured]
  foreach margin $margins {
    append line [format ", margin %d ps %d" $margin $under($margin)]
  }
  puts $line
  puts $report $line
  puts $report [format "%s %-5s final (6_final): worst hold %.2f ps" $level $mode \
                  [tcl::mathfunc::min {*}[dict values $slacks(final)]]]
}
close $report
