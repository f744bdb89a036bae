# CLOCK BALANCE PROCEDURES
# Shared by the levels' clock scripts, which run right after the tree is built.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Mean clock arrival in ps at the named pins, midway between early and late.
proc pin_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($late + $early) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

proc arrival_gap {late early} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival $late] - [mean_clock_arrival $early]}]
}

# Puts a padding buffer in front of one load and returns it. The resizer appends a number to the name it is given,
# so the buffer is found as the load's new driver.
proc insert_padding {iterm name} {
  global clock_padding_buffer
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell $clock_padding_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] \
    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    -buffer_name $name -net_name ${name}_net
  return [net_driver [$iterm getNet]]
}

# A clock gate that makes a divided clock is one more sink of the root tree to the tree builder. The gate's clock
# input climbs the root tree while the divided clock is late, and a padding buffer goes in front of it while it is
# early. A step that does not bring the two mean arrivals closer is taken back, and the balance ends there.
proc balance_gate {gate divided root tolerance} {
  set block [ord::get_db_block]
  set gate_clock [$block findITerm $gate/CLK]
  set gap [arrival_gap $divided $root]
  puts [format "clock balance: $divided %.1f ps after $root" $gap]
  set padding 0
  while {abs($gap) > $tolerance} {
    set before [$gate_clock getNet]
    if {$gap > 0} {
      set driver [net_driver $before]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
      $gate_clock disconnect
      $gate_clock connect [[$driver findITerm A] getNet]
      set step "gate above [$driver getName]"
    } else {
      set added [insert_padding $gate_clock ${divided}_padding_$padding]
      incr padding
      set step "padding buffer [$added getName]"
    }
    set next [arrival_gap $divided $root]
    puts [format "clock balance: $step, $divided %.1f ps after $root" $next]
    if {abs($next) >= abs($gap)} {
      set added_net [$gate_clock getNet]
      $gate_clock disconnect
      $gate_clock connect $before
      if {$gap < 0} {
        odb::dbInst_destroy $added
        odb::dbNet_destroy $added_net
      }
      puts "clock balance: step taken back"
      break
    }
    set gap $next
  }
  return [arrival_gap $divided $root]
}
