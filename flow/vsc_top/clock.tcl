source flow/clock_balance.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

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

# TREE BUILDER DELAY CHAIN
# The tree builder balances the vaults' branch from their insertion delay and the CK_LNK gate's subtree, and its
# chain of delay buffers left the vault registers about 490 ps behind the top's. The chain is taken out, and the
# balance below works from measured arrivals instead.
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# VAULT CLOCK TREE
# The four vaults' ck_cmd pins lie on one line along the vault row's north edge, a vault pitch apart. The tree
# builder gave them branches of different length (flat arrivals 319 to 440 ps). They get an H-tree of their own in
# the channel above the row: one buffer midway between the outer pins, and one midway between each pair, so that
# every pin sees the same wire and the same three buffers. The last buffer stands right above its pin, so that the
# branch nets carry no vault pin load (23 fF each): routed around the channel's congestion, the branch that drove
# two pins itself put 520 ps on them at global route (run T6). The branches that fed the pins before are taken out.
set vault_clock_pins {}
foreach pin [get_pins u_vault_*/ck_cmd] {
  lappend vault_clock_pins [$block findITerm [get_full_name $pin]]
}
set trunk_net [[$block findITerm u_clocks/u_root_mux/u_gate/Y] getNet]
while {1} {
  set loads {}
  foreach iterm [$trunk_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
  set trunk_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
foreach iterm $vault_clock_pins {
  $iterm disconnect
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set dummies {}
    set live 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match clkload* [[$iterm getInst] getName]]} {
          lappend dummies [$iterm getInst]
        } else {
          incr live
        }
      }
      incr live [llength [$net getBTerms]]
    }
    if {$live} continue
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    set removed 1
  }
}

proc add_clock_buffer {name x y input} {
  global block clock_root_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
  set master [$inst getMaster]
  $inst setOrigin [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}
set pin_x {}
foreach iterm $vault_clock_pins {
  lassign [$iterm getAvgXY] valid x pin_y
  lappend pin_x $x
}
set pin_x [lsort -integer $pin_x]
set tree_y [expr {$pin_y + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set mid_x [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2}]
set center_net [add_clock_buffer clock_vault_trunk $mid_x $tree_y $trunk_net]
foreach side {0 1} {
  set a [lindex $pin_x [expr {2 * $side}]]
  set b [lindex $pin_x [expr {2 * $side + 1}]]
  set branch_net [add_clock_buffer clock_vault_branch_$side [expr {($a + $b) / 2}] $tree_y $center_net]
  foreach iterm $vault_clock_pins {
    lassign [$iterm getAvgXY] valid x y
    if {$x == $a || $x == $b} {
      $iterm connect [add_clock_buffer clock_vault_pin_[[$iterm getInst] getName] $x $tree_y $branch_net]
    }
  }
}

# LONG CLOCK WIRES
# Without the chain, the trunk crosses the die from the root mux to the vault tree and the CK_LNK gate; without
# repair the vault pins' clock slew was over 350 ps.
estimate_parasitics -placement
repair_clock_nets

# SCAN MODE NET
# scan_mode selects the root mux and opens the CK_LNK gate across the die. Case analysis kept it out of electrical
# repair, and its slew was over 1 ns.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]

# SRAM CLOCK PINS
# Each SRAM clock pin goes on the CK_CMD register tree ahead of the registers around it, so its inputs meet the
# macro's hold with few buffers, and its spare setup pays for it. It starts on the input of the nearest leaf buffer
# and climbs at most three levels while it arrives less than 30 ps before the registers' mean.
set link_tree {}
set queue [list [[$block findITerm u_clocks/u_link_gate/u_cell/GCLK] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL"} continue
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} continue
    set inst [$sink getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    dict set link_tree [$inst getName] 1
    lappend queue [[$inst findITerm Y] getNet]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $link_tree [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  foreach sink [[$output getNet] getITerms] {
    if {[[[$sink getInst] getMaster] isSequential]} {
      lappend leaves $inst
      break
    }
  }
}
foreach sink $early_sinks {
  set iterm [lindex $sink 0]
  lassign [$iterm getAvgXY] valid sink_x sink_y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $sink_x) + abs($y - $sink_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm A] getNet]
}
estimate_parasitics -placement
set target [expr {[mean_clock_arrival CK_CMD] - 30.0}]
for {set climb 0} {$climb < 3} {incr climb} {
  set moved 0
  foreach sink $early_sinks {
    set iterm [lindex $sink 0]
    set name [[$iterm getInst] getName]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {$arrival <= $target} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    $iterm disconnect
    $iterm connect [[$driver findITerm A] getNet]
    puts [format "early sink: $name at %.1f ps against %.1f, moved above [$driver getName]" $arrival $target]
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
}

# REGISTERS AGAINST THE VAULTS
# A vault's registers arrive its own tree after its ck_cmd pin. Its timing model gives only the extremes of that
# tree, so the vault's mean register latency comes from its views stage.
# The top's registers are balanced to that arrival: the early side of the root net gets a chain of padding buffers,
# sized from the delay that the buffers so far have added.
set vaults [get_pins u_vault_*/ck_cmd]
set vault_names {}
foreach pin $vaults {
  lappend vault_names [get_full_name [get_cells -of_objects $pin]]
}
set vault_tree [string trim [read [open build/flow_vsc_vault/vsc_vault_latency_ss.txt]]]
set root_net [[$block findITerm u_clocks/u_root_mux/u_gate/Y] getNet]
while {1} {
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
  set root_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
puts "clock balance: vault and register trees part at net [$root_net getName]"

proc vault_gap {} {
  global vaults vault_tree
  estimate_parasitics -placement
  return [expr {[pin_arrival $vaults] + $vault_tree - [mean_clock_arrival CK_CMD]}]
}

proc pad_early_side {gap count} {
  global root_net vault_names clock_padding_buffer micron padding
  set toward_vaults [loads_toward $root_net $vault_names]
  set early_side {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {($gap > 0) == ($iterm ni $toward_vaults)} {
      lappend early_side [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lassign [[[ord::get_db_block] findITerm [get_full_name [lindex $early_side 0]]] getAvgXY] valid x y
  set load [[ord::get_db_block] findITerm [get_full_name [lindex $early_side 0]]]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $clock_padding_buffer -net [$root_net getName] -load_pins $early_side \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name clock_root_padding_$padding -net_name clock_root_padding_${padding}_net
    set added [net_driver [$load getNet]]
    set early_side [get_pins [$added getName]/A]
    set load [$added findITerm A]
    incr padding
  }
}

set tolerance 15.0
set padding 0
set gap [vault_gap]
puts [format "clock balance: vault registers %.1f ps after the top's registers" $gap]
set start $gap
set count 1
for {set round 0} {$round < 6 && abs($gap) > $tolerance} {incr round} {
  pad_early_side $gap $count
  set gap [vault_gap]
  puts [format "clock balance: $padding padding buffers, vault registers %.1f ps after the top's registers" $gap]
  set step [expr {abs($start - $gap) / $padding}]
  if {$step < 1.0} break
  set count [expr {max(1, int(round(abs($gap) / $step)))}]
}

# CK_LNK AGAINST CK_CMD
balance_gate u_clocks/u_link_gate/u_cell CK_LNK CK_CMD 15.0

estimate_parasitics -placement
foreach pin [get_pins u_vault_*/ck_cmd] {
  puts [format "vault clock pin: [get_full_name $pin] at %.1f ps" [pin_arrival [list $pin]]]
}

estimate_parasitics -placement
foreach sink $early_sinks {
  set name [[[lindex $sink 0] getInst] getName]
  puts [format "early sink: $name at %.1f ps, registers' mean %.1f ps" \
    [get_property [get_pins $name/clk] arrival_max_rise] [mean_clock_arrival CK_CMD]]
}
report_clock_latency -include_internal_latency > $build/reports/4_1_balanced_latency.rpt
