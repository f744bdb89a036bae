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

# Moves a clock input, one step at a time, until the measure (its branch's arrival less the target's, in ps) is
# within the tolerance. A late branch climbs to the input net of the buffer that drives it. An early one takes a
# padding buffer, or with descend set, first drops to the output net of the nearest tree buffer on its net. A step
# that does not bring the measure closer to zero is taken back, and the balance ends there.
proc balance_clock_input {clock_pin measure label tolerance {descend 0}} {
  set gap [{*}$measure]
  puts [format "clock balance: $label %.1f ps late" $gap]
  set padding 0
  set tried_down 0
  while {abs($gap) > $tolerance} {
    set before [$clock_pin getNet]
    set added ""
    if {$gap > 0} {
      set driver [net_driver $before]
      if {$driver eq "NULL" || ![is_tree_buffer $driver]} break
      set above [[$driver findITerm A] getNet]
      if {[llength [$above getBTerms]]} break
      $clock_pin disconnect
      $clock_pin connect $above
      set step "above [$driver getName]"
    } elseif {$descend && !$tried_down && [set below [nearest_buffer_below $before $clock_pin]] ne ""} {
      set tried_down 1
      $clock_pin disconnect
      $clock_pin connect [[$below findITerm Y] getNet]
      set step "below [$below getName]"
    } else {
      set added [insert_padding $clock_pin [string map {/ _} $label]_padding_$padding]
      incr padding
      set step "padding buffer [$added getName]"
    }
    set next [{*}$measure]
    puts [format "clock balance: $label $step, %.1f ps late" $next]
    if {abs($next) >= abs($gap)} {
      set added_net [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $before
      if {$added ne ""} {
        odb::dbInst_destroy $added
        odb::dbNet_destroy $added_net
      }
      estimate_parasitics -placement
      puts "clock balance: step taken back"
      if {$added eq "" && $gap < 0} continue
      break
    }
    set gap $next
  }
  return [{*}$measure]
}

# A clock gate that makes a divided clock is one more sink of the root tree to the tree builder. The gate's clock
# input climbs the root tree while the divided clock is late, and a padding buffer goes in front of it while it is
# early.
proc balance_gate {gate divided root tolerance} {
  set gate_clock [[ord::get_db_block] findITerm $gate/CLK]
  return [balance_clock_input $gate_clock [list arrival_gap $divided $root] $divided $tolerance]
}

# GATED REGISTER GROUPS
# A group gate is an integrated clock gate whose output is no clock of its own: a divider's gate carries a
# generated clock and is balanced by balance_gate.
proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# odb keeps the escaped brackets of a flattened instance name, which the timer's full names leave out. As a
# pattern, the escaped name matches the timer's pin exactly.
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc db_iterm {pin} {
  return [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} [get_full_name $pin]]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc group_gates {} {
  set dividers {}
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        lappend dividers [get_full_name $source]
      }
    }
  }
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && "[$inst getName]/GCLK" ni $dividers} {
      lappend gates $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# {nets registers}: each net of the tree below root with its depth, and each register clock pin with the number of
# cells between root and the register. Only clock buffers are followed, so a gate ends a tree.
proc tree_levels {root} {
  set nets [dict create [$root getName] [list $root 0]]
  set registers {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net depth]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $nets [$output getName]]} {
          dict set nets [$output getName] [list $output [expr {$depth + 1}]]
          lappend queue $output [expr {$depth + 1}]
        }
      } elseif {[is_register $inst]} {
        lappend registers [list $iterm $depth]
      }
    }
  }
  return [list $nets $registers]
}

# {root cells}: the net where the clock domain above net begins, and the number of clock buffers in between.
proc domain_root {net} {
  set cells 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_tree_buffer $driver]} {
      return [list $net $cells]
    }
    set net [[$driver findITerm A] getNet]
    incr cells
  }
}

# The most common depth of a list of {pin depth}, the larger on a tie.
proc common_depth {pins} {
  set counts {}
  foreach pair $pins {
    dict incr counts [lindex $pair 1]
  }
  set best ""
  dict for {depth count} $counts {
    if {$best eq "" || $count > $best_count || ($count == $best_count && $depth > $best)} {
      set best $depth
      set best_count $count
    }
  }
  return $best
}

proc distance {iterm inst} {
  lassign [$iterm getAvgXY] valid x y
  set box [$inst getBBox]
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

proc net_distance {net inst} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set d [distance $iterm $inst]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

# The clock buffer on net nearest to the pin whose output leads to registers.
proc nearest_buffer_below {net clock_pin} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_tree_buffer [$iterm getInst]]} continue
    set output [[$iterm getInst] findITerm Y]
    if {[$output getNet] eq "NULL" || ![llength [lindex [tree_levels [$output getNet]] 1]]} continue
    set d [distance $iterm [$clock_pin getInst]]
    if {$best eq "" || $d < $best_distance} {
      set best [$iterm getInst]
      set best_distance $d
    }
  }
  return $best
}

proc group_gap {group free} {
  estimate_parasitics -placement
  return [expr {[pin_arrival $group] - [pin_arrival $free]}]
}

# Each gate goes to the middle of its registers, before the trees are built.
proc place_gates {gates} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach gate $gates {
    set registers [lindex [tree_levels [[$gate findITerm GCLK] getNet]] 1]
    if {![llength $registers]} {
      error "clock gate [$gate getName] clocks no register"
    }
    set sum_x 0
    set sum_y 0
    foreach pair $registers {
      lassign [[lindex $pair 0] getAvgXY] valid x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $registers] - [[$gate getMaster] getWidth] / 2}]
    set y [expr {($sum_y / [llength $registers] / $row_height) * $row_height}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
}

# Hangs the gate where a free branch of its domain has a buffer, so that gated and free registers have the same
# number of cells behind the root: the free registers' common depth less the gate and the cells of its own tree.
# Of the nets at that depth that lead to free registers, the one nearest the gate is taken. A port net is never
# taken, so that the block's clock pin keeps its single buffer.
proc level_gate {gate root} {
  set clock_pin [$gate findITerm CLK]
  lassign [tree_levels $root] nets free
  set below [lindex [tree_levels [[$gate findITerm GCLK] getNet]] 1]
  set free_depth [common_depth $free]
  set gate_depth [common_depth $below]
  set depth [expr {max($free_depth - 1 - $gate_depth, [llength [$root getBTerms]] ? 1 : 0)}]
  set best ""
  dict for {name entry} $nets {
    lassign $entry net net_depth
    if {$net_depth != $depth || ![llength [lindex [tree_levels $net] 1]]} continue
    set d [net_distance $net $gate]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "clock gate [$gate getName]: no net of [$root getName] at depth $depth leads to registers"
  }
  $clock_pin disconnect
  $clock_pin connect $best
  return [list $depth $gate_depth $free_depth]
}
