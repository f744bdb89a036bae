source flow/common.tcl
source flow/$level/settings_route.tcl

# The released, routed and filled database, and the edits that flow/eco_diff.py found against its netlist.
read_db $::env(ECO_START)
read_libraries SS
set ::clock_tree_built 1
set_parasitics
read_constraints func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
set block [ord::get_db_block]
set db [ord::get_db]

set edits {}
set in [open $::env(ECO_EDITS)]
while {[gets $in line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend edits $line
  }
}
close $in

# Released cells are locked, so that only the new cells are legalized.
remove_fillers
set status {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# NEW CELLS AND NETS
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name not found in the released database"
  }
  return $net
}

set touched {}
set added {}
foreach edit $edits {
  if {[lindex $edit 0] ne "cell"} continue
  lassign $edit kind name master_name output net_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    error "eco: cannot add $name ($master_name)"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm $output] connect $net
  lappend added $inst
  dict set touched $net_name 1
}
foreach edit $edits {
  if {[lindex $edit 0] ne "pin"} continue
  lassign $edit kind name pin source_kind source
  set iterm [[$block findInst $name] findITerm $pin]
  switch $source_kind {
    net -
    new {
      $iterm connect [find_net $source]
      dict set touched $source 1
    }
    default {
      error "eco: unknown source $source_kind $source"
    }
  }
}

# REDRIVEN NETS
# The new cone's root takes over the net of the old cone's root, so that any buffers between that net and the
# register stay in place.
set removed {}
set candidates {}
foreach edit $edits {
  if {[lindex $edit 0] ne "drive"} continue
  lassign $edit kind net_name source_kind source register
  set net [find_net $net_name]
  set old_driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver [$iterm getInst]
      $iterm disconnect
    }
  }
  if {$old_driver eq ""} {
    error "eco: net $net_name has no driver"
  }
  lappend candidates [$old_driver getName]
  set new_root [find_net $source]
  foreach iterm [$new_root getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbNet_destroy $new_root
  dict unset touched $source
  dict set touched $net_name 1
  puts "eco: $register takes net $net_name from [[$old_driver getMaster] getName] [$old_driver getName]"
}

# DEAD CELLS
# A combinational cell whose outputs no longer reach a load is removed, and its fan-in is looked at in turn.
while {[llength $candidates]} {
  set inst [$block findInst [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
  set live 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      set live 1
    }
  }
  if {$live} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      set output_net $net
    } else {
      lappend inputs $net
    }
  }
  lappend removed [$inst getName]
  puts "eco: removed [[$inst getMaster] getName] [$inst getName]"
  odb::dbInst_destroy $inst
  if {[info exists output_net] && [llength [$output_net getITerms]] == 0} {
    dict unset touched [$output_net getName]
    odb::dbNet_destroy $output_net
  }
  unset -nocomplain output_net
  foreach net $inputs {
    dict set touched [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend candidates [[$iterm getInst] getName]
      }
    }
  }
}

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to, and the legalizer moves it to the nearest free
# sites. Released cells stay locked.
foreach inst $added {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
      lassign [$other_inst getLocation] other_x other_y
      incr x $other_x
      incr y $other_y
      incr count
    }
  }
  if {!$count} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: placed %s %s at %.3f %.3f" [[$inst getMaster] getName] [$inst getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ROUTING
# The changed nets lose their wires and are routed again.
dict for {net_name _} $touched {
  set net [find_net $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -resistance_aware
detailed_route -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
global_connect

set summary [open $build/eco_summary.txt w]
puts $summary "added [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $summary [format "  %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] \
    [expr {$y / 1000.0}]]
}
puts $summary "removed [llength $removed]"
foreach name $removed {
  puts $summary "  $name"
}
puts $summary "nets rewired [dict size $touched]"
foreach net_name [lsort [dict keys $touched]] {
  puts $summary "  $net_name"
}
close $summary
write_db [stage_db 5_3_eco]
