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

# REGISTERS AGAINST THE VAULTS
# A vault's registers arrive its own tree after its ck_cmd pin, which its timing model does not give as a number.
# The top's registers are balanced to that arrival: whichever side of the root net is early gets padding buffers
# in front of its loads.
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
set tolerance 10.0
for {set padding 0} {$padding < 12} {incr padding} {
  estimate_parasitics -placement
  set gap [expr {[pin_arrival $vaults] + $vault_tree - [mean_clock_arrival CK_CMD]}]
  puts [format "clock balance: vault registers %.1f ps after the top's registers" $gap]
  if {abs($gap) <= $tolerance} break
  set toward_vaults [loads_toward $root_net $vault_names]
  set late_side {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {($gap > 0) == ($iterm ni $toward_vaults)} {
      lappend late_side [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set location [[lindex [$root_net getITerms] 0] getAvgXY]
  insert_buffer -buffer_cell $clock_padding_buffer -net [$root_net getName] -load_pins $late_side \
    -location [list [expr {double([lindex $location 1]) / $micron}] [expr {double([lindex $location 2]) / $micron}]] \
    -buffer_name clock_root_padding_$padding -net_name clock_root_padding_${padding}_net
}

# CK_LNK AGAINST CK_CMD
balance_gate u_clocks/u_link_gate/u_cell CK_LNK CK_CMD 15.0

# SRAM CLOCK PINS
# Each SRAM clock pin goes on the input net of the register leaf buffer nearest to it, a tree level ahead of the
# registers around it. Its inputs then meet the macro's hold with few buffers, and its spare setup pays for it.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  foreach sink [[$output getNet] getITerms] {
    if {[[[$sink getInst] getMaster] isSequential] || [string match SDF* [[[$sink getInst] getMaster] getName]]} {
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
  puts "early sink: [[$iterm getInst] getName] on the input of [$best getName]"
}
estimate_parasitics -placement
report_clock_latency -include_internal_latency > $build/reports/4_1_balanced_latency.rpt
