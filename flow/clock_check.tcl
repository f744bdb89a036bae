source flow/common.tcl
source flow/clock_balance.tcl

set corner [string toupper $::env(CORNER)]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_2_hold"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : [stage_db $stage]}]
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : \
  "$build/reports/${stage}_clock_check_[string tolower $corner].rpt"}]
set estimate [expr {[string match 5_1_* $stage] ? "global_routing" : "placement"}]

read_db $database
read_libraries $corner
set_parasitics
estimate_parasitics -$estimate
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set passed 0
set failed 0
set report [open $report_file w]
puts $report "Clock check of $level on [file tail $database], corner $corner, parasitics estimated from [string map {_ " "} $estimate]"
puts $report ""

proc verdict {item ok detail} {
  global passed failed report
  set line "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  puts $line
  puts $report $line
  incr [expr {$ok ? "passed" : "failed"}]
}

proc span {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# LIMITS
# The specification's limits, but crossing pairs stop here at 50 ps, which leaves 10 ps of the 60 ps to the route.
# The vault alone leaves out the top's tree to its ck_cmd pin, planned at 180 ps, as in scripts/clock_report.tcl.
set skew_limit 100.0
set alignment_limit 50.0
set insertion_limits {CK_CMD 600.0 CK_DAT 710.0 CK_LNK 710.0}
set expected [dict get {vsc_vault {CK_CMD CK_DAT} vsc_top {CK_CMD CK_LNK}} $level]
set crossings [dict get {vsc_vault {{CK_CMD CK_DAT} {CK_DAT CK_CMD}} vsc_top {{CK_CMD CK_LNK} {CK_LNK CK_CMD}}} $level]
if {$level eq "vsc_vault"} {
  set insertion_limits [dict map {clock limit} $insertion_limits {expr {$limit - 180.0}}]
}

# GATED GROUPS
set gate_of [dict create]
set gates [group_gates]
foreach gate $gates {
  foreach pair [lindex [tree_levels [[$gate findITerm GCLK] getNet]] 1] {
    set iterm [lindex $pair 0]
    dict set gate_of [get_full_name [sta_pin $iterm]] [$gate getName]
  }
}

# REGISTER LATENCIES
# A latency is the mean of the early and late arrival of the rising edge, less the edge's own time, which takes the
# derates out. Only standard cells count as registers.
proc edge_latency {pin clock} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || abs($time) > 1e12} {
      return ""
    }
  }
  return [expr {($early + $late) / 2 - [sta::time_sta_ui [[sta::find_clock $clock] time rise]]}]
}

set sinks [dict create]
set unclocked {}
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set iterm [db_iterm $pin]
  if {$iterm eq "NULL" || ![is_register [$iterm getInst]]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]

  # Spare flops have their clock tied low by design. The floorplan check holds them so.
  if {[llength $clocks] == 0 && [regexp {(^|/)spare_\d+_\d+_dff/CLK$} $name]} {
    incr spare_flops
    continue
  }
  set latency [expr {[llength $clocks] == 1 ? [edge_latency $pin [lindex $clocks 0]] : ""}]
  if {$latency eq ""} {
    lappend unclocked $name
    continue
  }
  dict set sinks $name [list [lindex $clocks 0] $latency $pin]
}
verdict clocks/$corner [expr {[llength $unclocked] == 0 && [dict size $sinks] > 0}] \
  "[dict size $sinks] registers with one clock each, [llength $unclocked] with none or several, limit 0,\
    $spare_flops spare flops with tied clocks left out[expr {[llength $unclocked] ? " ([lindex $unclocked 0] ...)" : ""}]"

# A vault copy enters the top's CK_CMD figures at its mean register arrival: the arrival at its ck_cmd pin plus the
# vault's mean register latency from its views.
set copies {}
if {$level eq "vsc_top"} {
  set channel [open build/flow_vsc_vault/vsc_vault_latency_[string tolower $corner].txt]
  set vault_tree [string trim [read $channel]]
  close $channel
  foreach pin [get_pins u_vault_*/ck_cmd] {
    dict set copies [get_full_name $pin] [expr {[edge_latency $pin CK_CMD] + $vault_tree}]
  }
}

# INSERTION AND SKEW
set by_clock [dict create]
set gated_count [dict create]
dict for {name entry} $sinks {
  lassign $entry clock latency
  dict lappend by_clock $clock $latency
  if {[dict exists $gate_of $name]} {
    dict incr gated_count $clock
  }
}
dict for {name latency} $copies {
  dict lappend by_clock CK_CMD $latency
}
puts $report ""
puts $report [format "%-8s %9s %9s %9s %9s %9s" clock registers gated min_ps mean_ps max_ps]
foreach clock [lsort [dict keys $by_clock]] {
  set values [dict get $by_clock $clock]
  set gated [expr {[dict exists $gated_count $clock] ? [dict get $gated_count $clock] : 0}]
  puts $report [format "%-8s %9d %9d %9.1f %9.1f %9.1f" $clock [llength $values] $gated {*}[span $values]]
}
dict for {name latency} $copies {
  puts $report [format "vault copy %s: %.1f ps, pin and mean register latency" $name $latency]
}
puts $report ""
foreach clock $expected {
  if {![dict exists $by_clock $clock]} {
    verdict insertion/$corner/$clock 0 "no register is clocked by $clock"
    continue
  }
  set values [dict get $by_clock $clock]
  lassign [span $values] low mean high
  set gated [expr {[dict exists $gated_count $clock] ? [dict get $gated_count $clock] : 0}]
  verdict skew/$corner/$clock [expr {$high - $low <= $skew_limit}] \
    [format "%.1f ps over %d registers, %d of them gated (%.1f to %.1f ps), limit %.1f ps" [expr {$high - $low}] \
      [llength $values] $gated $low $high $skew_limit]
  set limit [dict get $insertion_limits $clock]
  verdict insertion/$corner/$clock [expr {$high <= $limit}] [format "%.1f ps, mean %.1f ps, limit %.1f ps" $high \
    $mean $limit]
}

# GATE GROUPS AGAINST THEIR FREE REGISTERS
set free [dict create]
set groups [dict create]
dict for {name entry} $sinks {
  lassign $entry clock latency
  if {[dict exists $gate_of $name]} {
    dict lappend groups [dict get $gate_of $name] $latency
  } else {
    dict lappend free $clock $latency
  }
}
puts $report ""
puts $report [format "%-36s %-36s %-7s %9s %9s %9s %9s" gate output_net clock registers min_ps max_ps gap_ps]
foreach gate $gates {
  set name [$gate getName]
  set net [[$gate findITerm GCLK] getNet]
  if {![dict exists $groups $name]} {
    verdict gates/$corner/$name 0 "no register behind the gate is clocked"
    continue
  }
  set clock [lindex [dict get $sinks [lindex [dict keys [dict filter $gate_of script {pin gate} {expr {$gate eq $name}}]] 0]] 0]
  lassign [span [dict get $groups $name]] low mean high
  set gap [expr {$mean - [lindex [span [dict get $free $clock]] 1]}]
  puts $report [format "%-36s %-36s %-7s %9d %9.1f %9.1f %9.1f" $name [$net getName] $clock \
    [llength [dict get $groups $name]] $low $high $gap]
}
puts $report ""

# CROSSING PAIRS
# Every pair of registers on two different clocks joined by a data path through enabled arcs, found from the divided
# clock's side, gated registers included. The difference of the two latencies is the divided edge against the
# coincident CK_CMD edge.
set pairs [dict create]
dict for {name entry} $sinks {
  lassign $entry clock latency pin
  if {$clock eq "CK_CMD"} continue
  set cell [get_cells -of_objects $pin]
  set data_pins {}
  set output_pins {}
  foreach cell_pin [get_pins -of_objects $cell] {
    set direction [get_property $cell_pin direction]
    if {$direction eq "input" && [get_property $cell_pin lib_pin_name] eq "D"} {
      lappend data_pins $cell_pin
    } elseif {$direction eq "output"} {
      lappend output_pins $cell_pin
    }
  }
  if {[llength $data_pins]} {
    foreach start [get_fanin -to $data_pins -startpoints_only -flat -trace_arcs enabled] {
      set launch [get_full_name $start]
      if {[dict exists $sinks $launch] && [lindex [dict get $sinks $launch] 0] ne $clock} {
        dict set pairs [list $launch $name] 1
      }
    }
  }
  if {[llength $output_pins]} {
    foreach end [get_fanout -from $output_pins -endpoints_only -flat -trace_arcs enabled] {
      set end_name [get_full_name $end]
      if {![string match */D $end_name]} continue
      set capture [string range $end_name 0 end-2]/CLK
      if {[dict exists $sinks $capture] && [lindex [dict get $sinks $capture] 0] ne $clock} {
        dict set pairs [list $name $capture] 1
      }
    }
  }
}

set by_crossing [dict create]
set ranked {}
foreach pair [dict keys $pairs] {
  lassign $pair launch capture
  lassign [dict get $sinks $launch] launch_clock launch_latency
  lassign [dict get $sinks $capture] capture_clock capture_latency
  set offset [expr {$launch_latency - $capture_latency}]
  set ends [expr {[dict exists $gate_of $launch] + [dict exists $gate_of $capture]}]
  dict lappend by_crossing [list $launch_clock $capture_clock] [list $offset $ends]
  lappend ranked [list [expr {abs($offset)}] $offset $launch $capture]
}
foreach crossing $crossings {
  set item alignment/$corner/[join $crossing _to_]
  if {![dict exists $by_crossing $crossing]} {
    verdict $item 0 "no register pair found from [join $crossing { to }]"
    continue
  }
  set entries [dict get $by_crossing $crossing]
  set offsets [lmap entry $entries {lindex $entry 0}]
  set gated [llength [lsearch -all -regexp -index 1 $entries {^[12]$}]]
  set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
  lassign [span $offsets] low mean high
  verdict $item [expr {$worst <= $alignment_limit}] \
    [format "worst %.1f ps over %d pairs, %d with a gated end (launch less capture %.1f to %.1f ps), limit %.1f ps" \
      $worst [llength $offsets] $gated $low $high $alignment_limit]
}

puts $report ""
puts $report "worst crossing pairs, launch less capture latency:"
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
  lassign $entry size offset launch capture
  set marks [lmap end [list $launch $capture] {expr {[dict exists $gate_of $end] ? "gated" : "free"}}]
  puts $report [format "  %7.1f ps  %s -> %s (%s)" $offset $launch $capture [join $marks ", "]]
}

puts "$passed passed, $failed failed"
puts $report "$passed passed, $failed failed"
close $report
exit [expr {$failed > 0}]
