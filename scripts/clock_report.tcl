# scan_mode takes no input delay here (see scripts/flat_design.tcl): only clock arrivals reach the clock pins.
set ::flat_scan_mode_budget 0
source scripts/flat_design.tcl

# LIMITS
# Latencies count from the clock's source port. The vault alone leaves out the top's tree to its ck_cmd pin, planned
# at 180 ps, so its insertion is held that much under the flat limits.
set skew_limit 100.0
set alignment_limit 60.0
set insertion_limits {CK_CMD 600.0 CK_DAT 710.0 CK_LNK 710.0}
if {$level eq "vsc_vault"} {
  set insertion_limits [dict map {clock limit} $insertion_limits {expr {$limit - 180.0}}]
}
set expected_clocks [dict create \
  vsc_top {func {CK_CMD CK_DAT CK_LNK} shift SCK} \
  vsc_vault {func {CK_CMD CK_DAT} shift SCK}]
set expected [dict get $expected_clocks $level $mode]

proc group_of {name} {
  global level
  if {$level eq "vsc_top"} {
    return [expr {[regexp {^(u_vault_\d+)/} $name -> vault] ? $vault : "top"}]
  }
  return vault
}

proc span {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}

# REGISTER CLOCK PINS
# A latency is the mean of the early and late arrival of a clock edge, which takes the OCV derates out. Only
# standard cells count as registers. The SRAM clock pins are listed apart and count in their clock's skew and
# insertion.
proc edge_latency {pin clock edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || abs($time) > 1e12} {
      return ""
    }
  }
  set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
  return [expr {($early + $late) / 2 - $edge_time}]
}

set sinks [dict create]
set registers [dict create]
set unclocked {}
set macro_pins {}
set falling_only {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name ([llength $clocks] clocks)"
    continue
  }
  set clock [lindex $clocks 0]
  set rise [edge_latency $pin $clock rise]
  set fall [edge_latency $pin $clock fall]
  if {$rise eq "" && $fall eq ""} {
    lappend unclocked "$name (no edge of $clock)"
    continue
  }
  if {$rise eq ""} {
    lappend falling_only $name
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name]]} {
    lappend macro_pins [list $name $clock $rise $fall]
    continue
  }
  dict set sinks $name [list $clock $rise $pin $fall]
  dict set registers [get_full_name $cell] $name
}
verdict clocks/$run [expr {[llength $unclocked] == 0 && [dict size $sinks] > 0}] \
  "[dict size $sinks] registers with one clock each, [llength $unclocked] with none or several, limit\
    0[first_of $unclocked]"

# In shift mode the ICG's SE pin is held at 1 by case analysis. OpenSTA then keeps only the cell's conditional
# arcs, which the kit gives for the falling edge alone, so registers behind a clock gate see no rising SCK edge.
# The run is then measured on the falling edge at every register, which passes the same buffers.
set edge rise
if {[llength $falling_only]} {
  verdict clocks/$run/rising_edge 0 \
    "[llength $falling_only] registers receive no rising edge in the timer[first_of $falling_only], limit 0, so\
      the latencies below are of the falling edge"
  set edge fall
  dict for {name entry} $sinks {
    dict set sinks $name [lreplace $entry 1 1 [lindex $entry 3]]
  }
}

set by_clock [dict create]
set by_group [dict create]
dict for {name entry} $sinks {
  lassign $entry clock latency
  dict lappend by_clock $clock $latency
  dict lappend by_group [list $clock [group_of $name]] $latency
}

# MACRO CLOCK PINS
set macro_by_clock [dict create]
set macro_latencies {}
foreach entry $macro_pins {
  lassign $entry name clock rise fall
  set latency [expr {$edge eq "rise" && $rise ne "" ? $rise : $fall}]
  if {$latency eq ""} {
    verdict clocks/$run/$name 0 "macro clock pin $name receives no [dict get {rise rising fall falling} $edge] edge"
    continue
  }
  dict lappend macro_by_clock $clock $latency
  lappend macro_latencies [list $name $latency]
}

# LATENCY TABLE
puts [format "%-8s %-10s %9s %9s %9s %9s" clock group registers min_ps mean_ps max_ps]
foreach key [lsort [dict keys $by_group]] {
  set values [dict get $by_group $key]
  puts [format "%-8s %-10s %9d %9.1f %9.1f %9.1f" {*}$key [llength $values] {*}[span $values]]
}
foreach entry [lsort -index 0 $macro_latencies] {
  puts [format "macro clock pin %s: %.1f ps" {*}$entry]
}

# The arrival at the first cells behind the clock port, which every latency above includes. Most of it is the
# driving cell that the constraints put on the port.
proc first_cells {pins} {
  set times {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "input" && ![get_property [get_cells -of_objects $pin] is_hierarchical]} {
      set latency [edge_latency $pin [lindex $::expected 0] rise]
      if {$latency ne ""} {
        lappend times $latency
      }
    }
  }
  return [expr {[llength $times] ? [format "%.1f ps" [lindex [span $times] 0]] : "not found"}]
}

foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    foreach port [get_property $clock sources] {
      set loads [lrange [get_fanout -from $port -flat -pin_levels 1] 1 end]
      puts "source port [get_full_name $port]: [first_cells $loads] at its first cells"
    }
  }
}
if {$level eq "vsc_top"} {
  foreach vault {u_vault_0 u_vault_1 u_vault_2 u_vault_3} {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $vault/ck_cmd]]
    puts "vault pin $vault/ck_cmd: [first_cells $pins] at its first tree cells"
  }
}
puts ""

# The func table gives each register its func clock, by which shift mode is judged.
set table_file $views/clock_${level}_[string tolower $corner]_$mode.pins
set table [open $table_file w]
dict for {name entry} $sinks {
  puts $table [format "%s %s %.2f" $name {*}[lrange $entry 0 1]]
}
close $table

# INSERTION AND SKEW
foreach clock $expected {
  if {![dict exists $by_clock $clock]} {
    verdict insertion/$run/$clock 0 "no register is clocked by $clock"
    continue
  }
  set macros [expr {[dict exists $macro_by_clock $clock] ? [dict get $macro_by_clock $clock] : {}}]
  lassign [span [dict get $by_clock $clock]] low mean high
  lassign [span [concat [dict get $by_clock $clock] $macros]] low - high
  set skew [expr {$high - $low}]
  verdict skew/$run/$clock [expr {$skew <= $skew_limit}] \
    [format "%.1f ps over %d registers and %d macro clock pins (%.1f to %.1f ps, %s edge), limit %.1f ps" $skew \
      [llength [dict get $by_clock $clock]] [llength $macros] $low $high [dict get {rise rising fall falling} $edge] \
      $skew_limit]
  if {[llength $macros]} {
    lassign [span $macros] macro_low - macro_high
    puts [format "%s macro clock pins %.1f to %.1f ps, %.1f to %.1f ps before the registers' mean of %.1f ps" \
      $clock $macro_low $macro_high [expr {$mean - $macro_high}] [expr {$mean - $macro_low}] $mean]
  }
  if {$mode eq "func"} {
    set limit [dict get $insertion_limits $clock]
    verdict insertion/$run/$clock [expr {$high <= $limit}] \
      [format "%.1f ps, registers' mean %.1f ps, limit %.1f ps" $high $mean $limit]
  }
}
foreach clock [dict keys $by_clock] {
  if {$clock ni $expected} {
    verdict clocks/$run/$clock 0 \
      "[llength [dict get $by_clock $clock]] registers on a clock that this mode does not have"
  }
}

# Shift mode passes the same trees, so each register keeps the insertion limit of its func clock.
if {$mode eq "shift"} {
  set func_file $views/clock_${level}_[string tolower $corner]_func.pins
  if {![file readable $func_file]} {
    verdict insertion/$run 0 "no func table $func_file, so the func clocks are unknown"
  } else {
    set func_clock [dict create]
    set channel [open $func_file]
    while {[gets $channel line] >= 0} {
      lassign $line name clock
      dict set func_clock $name $clock
    }
    close $channel
    set by_func [dict create]
    set missing 0
    dict for {name entry} $sinks {
      if {[dict exists $func_clock $name]} {
        dict lappend by_func [dict get $func_clock $name] [lindex $entry 1]
      } else {
        incr missing
      }
    }
    verdict clocks/$run/func_table [expr {$missing == 0}] "$missing shift registers not in the func table, limit 0"
    dict for {clock values} $by_func {
      lassign [span $values] low mean high
      set limit [dict get $insertion_limits $clock]
      verdict insertion/$run/$clock [expr {$high <= $limit}] \
        [format "%.1f ps, mean %.1f ps over %d %s registers (%s edge), limit %.1f ps" $high $mean [llength $values] \
          $clock [dict get {rise rising fall falling} $edge] $limit]
    }
  }
}

# CROSSING PAIRS
# Every pair of registers on two different clocks joined by a data path through enabled arcs, found from the divided
# clock's side. The scan input is left out, since the enable holds it off in func mode.
if {$mode eq "func"} {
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
        set instance [string range $end_name 0 end-2]
        if {![dict exists $registers $instance]} continue
        set capture [dict get $registers $instance]
        if {[lindex [dict get $sinks $capture] 0] ne $clock} {
          dict set pairs [list $name $capture] 1
        }
      }
    }
  }

  # The divided edge against the coincident CK_CMD edge: the difference of the two registers' latencies.
  set by_crossing [dict create]
  set ranked {}
  foreach pair [dict keys $pairs] {
    lassign $pair launch capture
    lassign [dict get $sinks $launch] launch_clock launch_latency
    lassign [dict get $sinks $capture] capture_clock capture_latency
    set offset [expr {$launch_latency - $capture_latency}]
    dict lappend by_crossing "$launch_clock to $capture_clock" $offset
    lappend ranked [list [expr {abs($offset)}] $offset $launch $capture]
  }
  set crossings {{CK_CMD to CK_DAT} {CK_DAT to CK_CMD}}
  if {$level eq "vsc_top"} {
    lappend crossings {CK_CMD to CK_LNK} {CK_LNK to CK_CMD}
  }
  foreach crossing [lsort -unique [concat $crossings [dict keys $by_crossing]]] {
    set item alignment/$run/[string map {" to " _to_} $crossing]
    if {![dict exists $by_crossing $crossing]} {
      verdict $item 0 "no register pair found for $crossing"
      continue
    }
    set offsets [dict get $by_crossing $crossing]
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    lassign [span $offsets] low mean high
    verdict $item [expr {$worst <= $alignment_limit}] \
      [format "worst %.1f ps over %d pairs (launch minus capture %.1f to %.1f ps), limit %.1f ps" $worst \
        [llength $offsets] $low $high $alignment_limit]
  }

  puts ""
  puts "worst crossing pairs, launch minus capture latency:"
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
    lassign $entry size offset launch capture
    puts [format "  %7.1f ps  %s -> %s" $offset $launch $capture]
  }
}

finish
