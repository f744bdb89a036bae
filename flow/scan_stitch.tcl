source flow/common.tcl

read_db [stage_db 3_1_global_place]
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# A register's domain is where its clock stops passing buffers and inverters: the clock port or root mux for CK_CMD,
# and the clock gate or mux that makes a divided clock.
# Results are kept by clock net, since the register count makes a walk over a large net for each flop too slow.
set domain_of_net {}
proc clock_domain {inst} {
  global domain_of_net
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && [dict exists $domain_of_net [$net getName]]} {
    return [dict get $domain_of_net [$net getName]]
  }
  set domain [trace_clock [$inst findITerm CLK]]
  if {$net ne "NULL"} {
    dict set domain_of_net [$net getName] $domain
  }
  return $domain
}

proc trace_clock {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unclocked
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName]/$inverted"
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    set source [$driver getInst]
    set cell [[$source getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $cell]} {
      set iterm [$source findITerm A]
    } elseif {[regexp {^INV} $cell]} {
      set iterm [$source findITerm A]
      set inverted [expr {!$inverted}]
    } else {
      return "[$source getName]/$inverted"
    }
  }
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# FLOPS BY DOMAIN AND PLACE
# Within a domain the order snakes through bands of 20 rows, so each chain covers one compact stretch of the core.
set band [expr {round(5.4 * $micron)}]
set by_domain {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend by_domain [clock_domain $inst] [list $row $key [$inst getName] $inst]
}
set sizes {}
dict for {domain entries} $by_domain {
  lappend sizes [list [llength $entries] $domain]
}
set domains {}
foreach size [lsort -integer -decreasing -index 0 $sizes] {
  lappend domains [lindex $size 1]
}

# SYNCHRONIZERS
# A first stage is followed at once by its own second stage, whose D it already drives. The chain then adds no
# load on the first stage beyond that flop, and never ends on it.
set follower {}
foreach pattern $sync_first_stages {
  set matched 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    incr matched
    set net [[$inst findITerm QN] getNet]
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getName] eq "D" && [regexp {^SDF} [[[$sink getInst] getMaster] getName]]} {
        dict set follower [$inst getName] [$sink getInst]
      }
    }
    if {![dict exists $follower [$inst getName]]} {
      error "synchronizer stage [$inst getName] drives no second stage"
    }
  }
  if {!$matched} {
    error "no synchronizer stage matches $pattern"
  }
}
set followers {}
dict for {first second} $follower {
  lappend followers [$second getName]
}

set order {}
set domain_of {}
foreach domain $domains {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_domain $domain]]] {
    set inst [lindex $entry 3]
    dict set domain_of [$inst getName] $domain
    if {[$inst getName] in $followers} continue
    lappend order $inst
    while {[dict exists $follower [$inst getName]]} {
      set inst [dict get $follower [$inst getName]]
      lappend order $inst
    }
  }
}

# SCAN PORTS
# The RTL leaves the chain ports open: scan_in drives nothing and scan_out is tied. Chain k takes the k-th such pair.
proc port_bits {port} {
  global block
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $port} {
      lappend bits [list $index $bterm]
    }
  }
  return [lsort -integer -index 0 $bits]
}

set chain_inputs {}
foreach bit [port_bits $scan_in_port] {
  set net [[lindex $bit 1] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend chain_inputs [lindex $bit 1]
  }
}
# A tied output may reach its port through buffers that synthesis added.
proc tied {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^TIE} $cell]} {
      return 1
    }
    if {![regexp {^(BUF|HB)} $cell]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Removes a net that nothing reads any more, with the buffers and tie cell that drove it.
proc sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {[llength [$net getITerms]] > 1 || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set chain_outputs {}
foreach bit [port_bits $scan_out_port] {
  set net [[lindex $bit 1] getNet]
  if {$net eq "NULL" || [tied $net]} {
    lappend chain_outputs [lindex $bit 1]
  }
}
if {[llength $chain_inputs] != $scan_chains || [llength $chain_outputs] != $scan_chains} {
  error "expected $scan_chains open scan port pairs, found [llength $chain_inputs] inputs and [llength $chain_outputs] outputs"
}

# STITCH
# A DLLx1 on the launching clock joins two domains. It opens while that clock is low, so the next domain's edge can
# come up to half a period late without a hold miss.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set total [llength $order]
set start 0
set lockups 0
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-8s %-8s %-12s %s" chain flops lockups input output]
for {set k 0} {$k < $scan_chains} {incr k} {
  set end [expr {($k + 1) * $total / $scan_chains - 1}]
  while {$end < $total - 1 && [dict exists $follower [[lindex $order $end] getName]]} {
    incr end
  }
  set chain [lrange $order $start $end]
  set start [expr {$end + 1}]

  set in_bterm [lindex $chain_inputs $k]
  set net [$in_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in_bterm getName]]
    $in_bterm connect $net
  }
  set previous ""
  set chain_lockups 0
  foreach inst $chain {
    if {$previous ne "" && [dict get $domain_of [$previous getName]] ne [dict get $domain_of [$inst getName]]} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${k}_$chain_lockups]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${k}_${chain_lockups}_q]
      [$latch findITerm Q] connect $net
      incr chain_lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $inst
  }

  set out_bterm [lindex $chain_outputs $k]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $net
  if {$old_net ne "NULL"} {
    sweep $old_net
  }
  incr lockups $chain_lockups
  puts $report [format "%-6d %-8d %-8d %-12s %s" $k [llength $chain] $chain_lockups [$in_bterm getName] [$out_bterm getName]]
}
close $report
global_connect

puts "scan stitch: $total flops in $scan_chains chains, [llength $domains] clock domains, $lockups lockup latches"
write_db [stage_db 3_2_scan_stitch]
