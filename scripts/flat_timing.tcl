source scripts/flat_design.tcl

set reports [setting FLAT_REPORTS build/flat]
file mkdir $reports
set name flat_timing_${mode}_[string tolower $corner]

# {worst total failing} of the paths that find_timing_paths returns for the arguments; worst is empty without paths.
proc slack_summary {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

proc judge {item summary} {
  lassign $summary worst total failing
  if {$worst eq ""} {
    verdict $item 0 "no timed path"
    return
  }
  verdict $item [expr {$failing == 0}] \
    [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints, limit 0 ps" $worst $total $failing]
}

# CONSTRAINED ENDPOINTS
# check_setup also lists an endpoint whose only bound is a set_max_delay, such as a reset synchronizer's first stage.
# It has a timed setup path, so only endpoints without one are counted.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set lines [split [string trim [sta::redirect_string_end]] \n]
set unconstrained {}
set bounded 0

# In func mode the paths from scan_in are false, so the first SI pin of each chain has no timed path at all.
set scan_false 0
proc scan_input_only {endpoint} {
  set starts [get_fanin -to $endpoint -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {![regexp {^scan_in(\[\d+\])?$} [get_full_name $start]]} {
      return 0
    }
  }
  return 1
}
if {[llength $lines] && ![regexp {There (?:is|are) (\d+) unconstrained endpoints?\.} [lindex $lines 0] -> count]} {
  verdict constrained/$run 0 "check_setup not understood: [lindex $lines 0]"
} else {
  foreach line [lrange $lines 1 end] {
    set endpoint [get_pins -quiet [string trim $line]]
    if {![llength $endpoint]} {
      set endpoint [get_ports -quiet [string trim $line]]
    }
    if {[llength $endpoint] && [llength [find_timing_paths -path_delay max -to $endpoint]]} {
      incr bounded
    } elseif {$mode eq "func" && [llength $endpoint] && [scan_input_only $endpoint]} {
      incr scan_false
    } else {
      lappend unconstrained [string trim $line]
    }
  }
  if {[llength $lines] && [llength $lines] - 1 != $count} {
    verdict constrained/$run 0 "check_setup listed [expr {[llength $lines] - 1}] of $count unconstrained endpoints"
  } else {
    verdict constrained/$run [expr {[llength $unconstrained] == 0}] \
      "[llength $unconstrained] unconstrained endpoints, limit 0, $bounded more listed with a timed setup\
        path, $scan_false behind the false paths from scan_in[first_of $unconstrained]"
  }
}

# SLACK BY CLOCK
# Paths are grouped by capturing clock, output ports included.
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  judge setup/$run/$clock [slack_summary -path_delay max -to [get_clocks $clock]]
  judge hold/$run/$clock [slack_summary -path_delay min -to [get_clocks $clock]]
}

# VAULT BOUNDARY
# Paths through any pin of a vault copy, which the top's own run times only against the vault's Liberty view.
# The clock pins are left out, and the path searches also leave out the scan_mode pins, which the top holds at a
# constant in both modes. In shift mode this run frees scan_mode, whose arrival then passes the vaults' clock gates
# and the whole clock tree: the search through the ck_cmd pins at FF had not ended after 80 minutes (run T9), and
# the one through u_vault_0/scan_mode alone not after 10 (T21's netlist).
if {$level eq "vsc_top"} {
  set boundary [get_pins -filter "name != ck_cmd" {u_vault_0/* u_vault_1/* u_vault_2/* u_vault_3/*}]
  set searched [get_pins -filter "name != ck_cmd && name != scan_mode" {u_vault_0/* u_vault_1/* u_vault_2/* u_vault_3/*}]
  judge boundary_setup/$run [slack_summary -path_delay max -through $searched]
  judge boundary_hold/$run [slack_summary -path_delay min -through $searched]
  foreach {check delay} {setup max hold min} {
    puts "worst $check paths through the vault boundary:"
    set ranked {}
    foreach path [find_timing_paths -path_delay $delay -through $searched -group_path_count 10 -endpoint_path_count 1] {
      lappend ranked [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 9] {
      puts [format "  %8.1f ps  %s -> %s" {*}$entry]
    }
    report_checks -path_delay $delay -through $searched -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${name}_boundary_$check.rpt
  }

  # BOUNDARY PINS
  # The worst slack through each vault pin, setup at SS and hold at FF, which scripts/boundary_table.tcl sets beside
  # the top's figure at the same pin. A pin takes the worst slack of its leaf loads on the far side, inside the vault
  # for an input and in the top for an output. That figure can miss the worst path through the pin (24 ps too high
  # at wbuf_rd_data inputs, func at SS, on run T11), so the worst pins of each side are timed again by path.
  set delay [expr {$corner eq "FF" ? "min" : "max"}]
  set pins {}
  foreach pin $boundary {
    set pin_name [get_full_name $pin]
    set vault [lindex [split $pin_name /] 0]
    set side [get_property $pin direction]
    set worst ""
    set loads [$pin connected_pin_iterator]
    while {[$loads has_next]} {
      set load [$loads next]
      if {[$load is_hierarchical] || ![$load is_load]} continue
      if {[string match $vault/* [get_full_name $load]] != ($side eq "input")} continue
      set slack [get_property $load slack_$delay]
      if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    $loads finish
    lappend pins [list $pin_name $side [expr {$worst eq "" ? 1e30 : $worst}]]
  }

  set lines [list [join {pin side slack source} \t]]
  foreach side {input output} {
    set rank 0
    foreach entry [lsort -real -index 2 [lsearch -all -inline -index 1 $pins $side]] {
      lassign $entry pin_name side slack
      set source pin
      if {![string match */scan_mode $pin_name] && [incr rank] <= 75 && $slack < 1e30} {
        set slack ""
        foreach path [find_timing_paths -path_delay $delay -through [get_pins $pin_name] -group_path_count 1 \
            -endpoint_path_count 1] {
          if {$slack eq "" || [get_property $path slack] < $slack} {
            set slack [get_property $path slack]
          }
        }
        set source path
      }
      set slack [expr {$slack eq "" || $slack >= 1e30 ? "none" : [format %.2f $slack]}]
      lappend lines [join [list $pin_name $side $slack $source] \t]
    }
  }
  set channel [open $reports/${name}_boundary_pins.txt w]
  puts $channel [join $lines \n]
  close $channel
}

# PATHS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/${name}_hold.rpt

finish
