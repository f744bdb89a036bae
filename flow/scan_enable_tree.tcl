# SCAN ENABLE TREE BY LOCATION
# The scan enable reaches every scan flop's SE pin, 4,440 in a vault. Left to repair_design, its tree was built from
# the port for fanout and then for slew, and after global routing the routed leaf wires broke the 250 ps limit, so
# the repair added 99 BUFx12f and BUFx16f more. On the routed vault of run R13 the tree held 389 buffers and
# 74.5 um2, 1.0% of the core, on a net that func mode holds constant and shift mode times at SCK's 10 ns.
#
# Here the loads are binned by location into squares of scan_enable_bin um, at most scan_enable_leaf_loads to a
# leaf buffer, and the leaves into squares of scan_enable_mid_bin um under one buffer each, so every leaf wire stays
# a few um long. insert_buffer appends a serial number to each name (se_leaf_N, se_mid_N). The caller's
# repair_design then buffers the net from the port to the mid buffers and repairs anything left. Sourced by
# flow/cts.tcl where the level's settings give scan_enable_bin.

proc scan_enable_group {items bin_um max_items} {
  # items: list of {x y payload} in um. Returns lists of payloads, one a group, each group from one bin, with bins
  # over max_items cut into runs of neighbours along x.
  set bins [dict create]
  foreach item $items {
    lassign $item x y payload
    set key [list [expr {int(floor($x / $bin_um))}] [expr {int(floor($y / $bin_um))}]]
    dict lappend bins $key [list $x $y $payload]
  }
  set groups {}
  foreach key [lsort -dictionary [dict keys $bins]] {
    set members [lsort -real -index 0 [dict get $bins $key]]
    set count [llength $members]
    set parts [expr {int(ceil(double($count) / $max_items))}]
    set size [expr {int(ceil(double($count) / $parts))}]
    for {set i 0} {$i < $count} {incr i $size} {
      lappend groups [lrange $members $i [expr {$i + $size - 1}]]
    }
  }
  return $groups
}

proc scan_enable_centre {group} {
  set sx 0.0
  set sy 0.0
  foreach member $group {
    set sx [expr {$sx + [lindex $member 0]}]
    set sy [expr {$sy + [lindex $member 1]}]
  }
  set n [llength $group]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc build_scan_enable_tree {port leaf_cell mid_cell bin_um max_leaf_loads mid_bin_um max_mid_loads} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "scan enable tree: port $port has no net"
  }

  # LEAVES
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      error "scan enable tree: $port drives [[$iterm getInst] getName] as well as its port"
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "scan enable tree: no timing pin for $name"
    }
    lappend items [list $x $y $pin]
  }
  set load_count [llength $items]
  set leaves {}
  set n 0
  foreach group [scan_enable_group $items $bin_um $max_leaf_loads] {
    set pins [lmap member $group {lindex $member 2}]
    lassign [scan_enable_centre $group] x y
    set buffer [insert_buffer -buffer_cell $leaf_cell -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name se_leaf_ -net_name se_leaf_net_]
    lappend leaves [list $x $y [sta::find_pin [get_full_name $buffer]/A]]
    incr n
  }

  # MID LEVEL
  set m 0
  foreach group [scan_enable_group $leaves $mid_bin_um $max_mid_loads] {
    set pins [lmap member $group {lindex $member 2}]
    lassign [scan_enable_centre $group] x y
    insert_buffer -buffer_cell $mid_cell -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name se_mid_ -net_name se_mid_net_
    incr m
  }
  puts "scan enable tree: $load_count loads under $n leaf buffers ($leaf_cell) and $m mid buffers ($mid_cell)"
}

build_scan_enable_tree $scan_enable $scan_enable_leaf_cell $scan_enable_mid_cell $scan_enable_bin \
  $scan_enable_leaf_loads $scan_enable_mid_bin $scan_enable_mid_loads
