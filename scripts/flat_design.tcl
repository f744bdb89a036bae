proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL vsc_top]
set corner [setting CORNER SS]
set mode [setting MODE func]
set views [setting FLAT_VIEWS build/flat/6_final]
set vault_views [setting VAULT_VIEWS $views]
set run "$mode/[string tolower $corner]"
set platform $::env(FLOW_HOME)/platforms/asap7
set passed 0
set failed 0

proc verdict {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# The first of a list of offenders, to follow a verdict.
proc first_of {items} {
  return [expr {[llength $items] ? " ([lindex $items 0] ...)" : ""}]
}

proc need_file {file} {
  if {![file readable $file]} {
    error "missing input $file"
  }
  return $file
}

# LIBRARIES
# Corner SS is the setup corner, FF the hold corner. The SRAM has a typical view only.
suppress_msg 1212
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty [need_file $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release]
  }
}
if {$level eq "vsc_top"} {
  read_liberty [need_file $lib_dir/fakeram7_64x256.lib]
}

# NETLISTS
# The vault enters the top as its own netlist, never as its Liberty view, so that its registers are timed flat. A
# cell that links as a black box would drop its arcs without an error, so every leaf must have a Liberty view.
read_verilog [need_file $vault_views/vsc_vault.v]
if {$level eq "vsc_top"} {
  read_verilog [need_file $views/vsc_top.v]
}
link_design $level

set leaves 0
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaves
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend black_boxes [get_full_name $cell]
  }
}
verdict netlist/$run [expr {[llength $black_boxes] == 0 && $leaves > 0}] \
  "$leaves leaf cells, [llength $black_boxes] without a Liberty view[first_of $black_boxes]"

# PARASITICS
# {instance file}: the level's own SPEF first, then one for each vault copy under its instance.
set spefs [list {} $views/$level.spef]
if {$level eq "vsc_top"} {
  foreach vault {u_vault_0 u_vault_1 u_vault_2 u_vault_3} {
    lappend spefs $vault $vault_views/vsc_vault.spef
  }
}
set spefs [setting FLAT_SPEFS $spefs]

proc read_parasitics {spefs} {
  foreach {path file} $spefs {
    if {$path eq ""} {
      read_spef [need_file $file]
    } else {
      read_spef -path $path [need_file $file]
    }
  }
}
read_parasitics $spefs

# CONSTRAINTS
# With the tree taken as built, the port budgets count from the registers' mean arrival, or from the registers that
# the top's own run chose where FLAT_PORT_REFS names them. The top's flat constraints are merged from its own and
# the vault's by scripts/flat_sdc.tcl.
if {$level eq "vsc_top"} {
  set sdc [need_file [setting FLAT_SDC build/flat/sdc]/$mode.sdc]
} else {
  set sdc [need_file constraints/$level/$mode.sdc]
}
set references [setting FLAT_PORT_REFS ""]
if {$references ne ""} {
  set ::flat_port_refs [dict create]
  set channel [open [need_file $references]]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(\S+)\t(\S+)$} $line -> clock pin]} {
      error "$references: line not understood: $line"
    }
    dict set ::flat_port_refs $clock $pin
  }
  close $channel
  puts "port budgets count from the top's reference registers: $::flat_port_refs"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SHIFT MODE CLOCK GATES
# scan_mode is the test enable of every clock gate and holds them open in shift mode. OpenSTA passes no rising edge
# through an integrated clock gate whose test enable is held at 1 by case analysis, which would leave every register
# behind a gate without a clock. scan_mode is left free here, so that SCK passes each gate by its clock arc; no clock
# other than SCK is declared in shift mode, so nothing else reaches the registers through the gates or the root mux.
# The pin then takes the budget of the other shift-mode inputs, which the tester drives on SCK, so that the gates'
# test-enable checks are timed. The clock report leaves the pin without an input delay (flat_scan_mode_budget 0):
# an arrival from scan_mode passes the root mux and the gates to the clock pins like SCK's, and the timer's late
# arrival at a clock pin then counted it (about 2.1 ns of insertion at SS on run T8, against 413.5 ps for SCK).
if {![info exists ::flat_scan_mode_budget]} {
  set ::flat_scan_mode_budget 1
}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_mode]
}
if {$mode eq "shift" && $::flat_scan_mode_budget} {
  set shift_budget [expr {0.3 * [get_property [get_clocks SCK] period]}]
  set_input_delay {*}[at_mean_arrival SCK] -max $shift_budget [get_ports scan_mode]
  set_input_delay {*}[at_mean_arrival SCK] -min 0 [get_ports scan_mode]
}

# A port load set after the SPEF is timed wrongly until the net's SPEF is read again. The vault SPEFs are read
# again too, because a block's nets are stitched to the top's boundary nets only when they follow the top's SPEF.
# The design must be timed once in between: read twice without that, the vaults' cells read up to 330 ps slower at
# SS on T12's top. at_mean_arrival also times it while the SDC is read, but the run does not rely on that.
sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end
read_parasitics $spefs

# ANNOTATION
# The report lists each driver one space in, and under a partially annotated driver its missing loads two spaces in.
# A driver whose net has no load gets no parasitics from either extraction or estimation, and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
set missing {}
set listed 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    dict set found $kind $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    incr listed
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver] || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      lappend missing "$name ($section)"
    } else {
      incr unloaded
    }
  }
}
if {[info exists found] && [dict size $found] == 2 && $listed == [tcl::mathop::+ {*}[dict values $found]]} {
  verdict parasitics/$run [expr {[llength $missing] == 0}] \
    "[llength $missing] loaded drivers unannotated or partially annotated, limit 0, from [expr {[llength $spefs] / 2}]\
      SPEF files, $unloaded without load[first_of $missing]"
} else {
  verdict parasitics/$run 0 "report_parasitic_annotation not understood: [string range [string trim $annotation] 0 200]"
}
