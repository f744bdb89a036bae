# Loads of a net that lead, through clock buffers, to any of the given instances.
proc loads_toward {net targets} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set queue [list $inst]
    set reached 0
    while {[llength $queue] && !$reached} {
      set queue [lassign $queue current]
      if {[$current getName] in $targets} {
        set reached 1
        break
      }
      if {![string match BUF* [[$current getMaster] getName]]} continue
      foreach output [$current getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach sink [[$output getNet] getITerms] {
          if {![$sink isOutputSignal]} {
            lappend queue [$sink getInst]
          }
        }
      }
    }
    if {$reached} {
      lappend found $iterm
    }
  }
  return $found
}

# REGISTERS AGAINST THE VAULTS
# A vault's registers arrive its own tree after its ck_cmd pin. Its timing model gives only the extremes of that
# tree, so the vault's mean register latency comes from its views stage. The top's registers are balanced to that
# arrival: the early side of the root net gets a chain of padding buffers, sized from the delay that the buffers so
# far have added. The tree stage balances on placement estimates, the global route stage again on the router's.
proc clock_root_net {} {
  set net [[[ord::get_db_block] findITerm u_clocks/u_root_mux/u_gate/Y] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

proc vault_gap {} {
  global clock_estimate
  set vaults [get_pins u_vault_*/ck_cmd]
  set vault_tree [string trim [read [open build/flow_vsc_vault/vsc_vault_latency_ss.txt]]]
  estimate_parasitics $clock_estimate
  return [expr {[pin_arrival $vaults] + $vault_tree - [mean_clock_arrival CK_CMD]}]
}

proc pad_early_side {root_net gap count} {
  global clock_padding_buffer clock_padding_prefix clock_estimate padding
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set vault_names {}
  foreach pin [get_pins u_vault_*/ck_cmd] {
    lappend vault_names [get_full_name [get_cells -of_objects $pin]]
  }
  set toward_vaults [loads_toward $root_net $vault_names]
  set early_side {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {($gap > 0) == ($iterm ni $toward_vaults)} {
      lappend early_side [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set load [$block findITerm [get_full_name [lindex $early_side 0]]]
  lassign [$load getAvgXY] valid x y
  # In the global route stage nothing has legalized yet when the balance runs, and insert_buffer, which legalizes
  # each buffer it adds, stopped there on the detailed placer's empty grid (Signal 8 in Opendp::pointOffMacro, run T15
  # with a 24.5 ps gap). A legalization of the placed database first, with nothing to move, sets that grid up.
  if {$clock_estimate eq "-global_routing"} {
    global_route -start_incremental
    detailed_placement
  }
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $clock_padding_buffer -net [$root_net getName] -load_pins $early_side \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name ${clock_padding_prefix}_$padding -net_name ${clock_padding_prefix}_${padding}_net
    set added [net_driver [$load getNet]]
    set early_side [get_pins [$added getName]/A]
    set load [$added findITerm A]
    incr padding
  }
  if {$clock_estimate eq "-global_routing"} {
    detailed_placement
    global_route -end_incremental -allow_congestion -resistance_aware
  }
}

proc balance_vaults {} {
  global padding
  set root_net [clock_root_net]
  puts "clock balance: vault and register trees part at net [$root_net getName]"
  set tolerance 15.0
  set padding 0
  set gap [vault_gap]
  puts [format "clock balance: vault registers %.1f ps after the top's registers" $gap]
  set start $gap
  set count 1
  for {set round 0} {$round < 6 && abs($gap) > $tolerance} {incr round} {
    pad_early_side $root_net $gap $count
    set gap [vault_gap]
    puts [format "clock balance: $padding padding buffers, vault registers %.1f ps after the top's registers" $gap]
    set step [expr {abs($start - $gap) / $padding}]
    if {$step < 1.0} break
    set count [expr {max(1, int(round(abs($gap) / $step)))}]
  }
}

# SRAM CLOCK LEAD
# The SRAM clock pins hang on the register tree ahead of the registers, and a tree level there is worth 45 to 60 ps,
# more than the window. A pin that arrives more than the window's upper end before the registers' mean gets a
# buffer of its own beside it, outside the macro's halo, which is then weakened one size a round while the pin is
# still early, and a second buffer once the weakest is not enough. A size that takes the pin past the window's lower
# end is kept only if it lands nearer the window than the size before it, and that pin is then left as it is. The
# other pins are judged again every round, since each change moves the registers' mean and the routes nearby.
# On the router's estimates a cell resized or removed between incremental routes left the estimator inconsistent,
# and the next repair stopped (EST-0104, run T20). There a pin only gets another BUFx12f in front of it, a step of
# 15 to 20 ps, less than the window.
proc sram_lead {iterm mean} {
  return [expr {$mean - [pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]}]
}

proc window_distance {lead low high} {
  return [expr {$lead > $high ? $lead - $high : ($lead < $low ? $low - $lead : 0.0)}]
}

proc bound_early_leads {iterms low high} {
  global early_clock_lead_buffers clock_padding_prefix clock_estimate macro_halo_x
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set count 0
  set own [dict create]
  set settled {}
  set resize [expr {$clock_estimate eq "-placement"}]
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics $clock_estimate
    set mean [mean_clock_arrival CK_CMD]
    set changes {}
    foreach iterm $iterms {
      set name [[$iterm getInst] getName]
      if {$name in $settled} continue
      set lead [sram_lead $iterm $mean]
      if {$lead >= $low && $lead <= $high} continue
      if {$lead < $low} {
        if {$resize && [dict exists $own $name]} {
          lassign [dict get $own $name] buffer size before
          if {[window_distance $before $low $high] < [window_distance $lead $low $high]} {
            lappend changes [list [expr {$size ? "back" : "remove"}] $iterm $buffer [expr {$size - 1}] $lead]
          }
        }
        lappend settled $name
        continue
      }
      if {$resize && [dict exists $own $name] && [lindex [dict get $own $name] 1] < [llength $early_clock_lead_buffers] - 1} {
        lassign [dict get $own $name] buffer size
        lappend changes [list weaken $iterm $buffer [expr {$size + 1}] $lead]
      } else {
        lappend changes [list add $iterm {} 0 $lead]
      }
    }
    if {![llength $changes]} break

    if {$clock_estimate eq "-global_routing"} {
      global_route -start_incremental
      detailed_placement
    }
    foreach change $changes {
      lassign $change action iterm buffer size lead
      set name [[$iterm getInst] getName]
      if {$action eq "remove"} {
        puts [format "clock lead: $name %.1f ps early, [$buffer getName] taken out" $lead]
        set input [[$buffer findITerm A] getNet]
        set output_net [$iterm getNet]
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
        $iterm connect $input
        dict unset own $name
        continue
      }
      set master [[ord::get_db] findMaster [lindex $early_clock_lead_buffers $size]]
      if {$action eq "add"} {
        lassign [$iterm getAvgXY] valid x y
        set buffer_name ${clock_padding_prefix}_$count
        incr count
        insert_buffer -buffer_cell [lindex $early_clock_lead_buffers 0] -net [[$iterm getNet] getName] \
          -load_pins [get_pins $name/[[$iterm getMTerm] getName]] \
          -location [list [expr {double($x) / $micron - $macro_halo_x - 1.0}] [expr {double($y) / $micron}]] \
          -buffer_name $buffer_name -net_name ${buffer_name}_net
        set buffer [net_driver [$iterm getNet]]
      } else {
        $buffer swapMaster $master
      }
      dict set own $name [list $buffer $size $lead]
      puts [format "clock lead: $name %.1f ps early, $action [$buffer getName] as [$master getName]" $lead]
    }
    if {$clock_estimate eq "-global_routing"} {
      detailed_placement
      global_route -end_incremental -allow_congestion -resistance_aware
    }
  }

  estimate_parasitics $clock_estimate
  set mean [mean_clock_arrival CK_CMD]
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    set lead [sram_lead $iterm $mean]
    puts [format "clock lead: $name %.1f ps before the registers' mean of %.1f ps, window %.1f to %.1f ps" $lead $mean \
      $low $high]
  }
}
