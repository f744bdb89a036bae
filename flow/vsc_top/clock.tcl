source flow/clock_balance.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

source flow/vsc_top/clock_padding.tcl

# ROOT MUX AT THE CLOCK PORT
# The placer put the root mux near the middle of the die, about 180 um from the ck_cmd port, and the repeater that
# placement gave the port net left the mux 230 ps of input slew. Mux and port net took 262 ps at global route
# (run T6). The mux is moved next to the port in SLVT, and a buffer beside it drives the long net to the tree.
set root_mux [$block findInst u_clocks/u_root_mux/u_gate]
set port_net [[$block findBTerm ck_cmd] getNet]
while {1} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} break
  set repeater [[lindex $loads 0] getInst]
  if {![string match BUF* [[$repeater getMaster] getName]]} break
  set output [[$repeater findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $port_net
  }
  puts "root mux: repeater [$repeater getName] taken off the port net"
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $output
}

set port_box [[lindex [[$block findBTerm ck_cmd] getBPins] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mux_y [expr {([$port_box yMin] / $row_height) * $row_height}]
set mux_x [expr {3 * $micron}]
$root_mux swapMaster [[ord::get_db] findMaster [regsub {_L$} [[$root_mux getMaster] getName] _SL]]
$root_mux setLocation $mux_x $mux_y
$root_mux setPlacementStatus PLACED

set mux_output [$root_mux findITerm Y]
set tree_net [$mux_output getNet]
$mux_output disconnect
set drive_net [odb::dbNet_create $block clock_root_drive_net]
$drive_net setSigType CLOCK
$mux_output connect $drive_net
set drive [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_drive_buffer] clock_root_drive]
$drive setLocation [expr {$mux_x + [[$root_mux getMaster] getWidth]}] $mux_y
$drive setPlacementStatus PLACED
[$drive findITerm A] connect $drive_net
[$drive findITerm Y] connect $tree_net
puts "root mux: [[$root_mux getMaster] getName] and $clock_root_drive_buffer at the port"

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
# The trunk and branch buffers stand in the logic strips just above the SRAM row's lower edge, beside the SRAM that
# their ideal spot falls on, so that their nets cross the SRAMs on M6. The channel under the SRAMs is filled by
# the buses between the vaults and the SRAMs: with those buffers in it, the trunk and the west branch went up to
# 85 um out of their way at global route, and the pins arrived 515 to 685 ps after the edge (run T7, trial).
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
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tree_y [expr {$pin_y + 2 * $row_height}]

set sram_boxes {}
set strip_y ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set box [$inst getBBox]
  lappend sram_boxes [list [$box xMin] [$box xMax]]
  if {$strip_y eq "" || [$box yMin] < $strip_y} {
    set strip_y [$box yMin]
  }
}
set strip_y [expr {$strip_y + 2 * $row_height}]

proc strip_x {x} {
  global sram_boxes macro_halo_x micron clock_root_buffer
  set half [expr {[[[ord::get_db] findMaster $clock_root_buffer] getWidth] / 2}]
  set halo [expr {round($macro_halo_x * $micron)}]
  foreach box $sram_boxes {
    lassign $box low high
    if {$x + $half > $low - $halo && $x - $half < $high + $halo} {
      return [expr {$low - $halo - $half - 2 * $half}]
    }
  }
  return $x
}

set branch_x {}
foreach side {0 1} {
  set a [lindex $pin_x [expr {2 * $side}]]
  set b [lindex $pin_x [expr {2 * $side + 1}]]
  lappend branch_x [strip_x [expr {($a + $b) / 2}]]
}
set mid_x [strip_x [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2}]]
set center_net [add_clock_buffer clock_vault_trunk $mid_x $strip_y $trunk_net]
foreach side {0 1} {
  set a [lindex $pin_x [expr {2 * $side}]]
  set b [lindex $pin_x [expr {2 * $side + 1}]]
  set branch_net [add_clock_buffer clock_vault_branch_$side [lindex $branch_x $side] $strip_y $center_net]
  puts [format "vault clock tree: branch $side at %.2f um, trunk at %.2f um, y %.2f um" \
    [expr {double([lindex $branch_x $side]) / $micron}] [expr {double($mid_x) / $micron}] [expr {double($strip_y) / $micron}]]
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
# and climbs at most three levels while it arrives less than 30 ps before the registers' mean. The pins count in
# the domain's skew, so their lead is also bounded from above (early_clock_lead).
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

# The climb leaves some pins a whole level early. Those get padding up to the window.
set clock_estimate -placement
set clock_padding_prefix clock_sram_lead
bound_early_leads [lmap sink $early_sinks {lindex $sink 0}] {*}$early_clock_lead

# REGISTERS AGAINST THE VAULTS
set clock_padding_prefix clock_root_padding
balance_vaults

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
