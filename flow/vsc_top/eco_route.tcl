source flow/common.tcl
source flow/$level/settings_route.tcl
source flow/extract.tcl

# ROUTED ECO: BUFFERS AND A ROUTE OF THE CHANGED NETS
# The threshold swaps of flow/eco.tcl and flow/eco_hold.tcl keep every wire, but they cannot reach three kinds of
# miss on the routed top (run T8, sign-off): a port path whose long wires leave no cell to swap (scan_out[8],
# -4.2 ps at SS in func mode), a wire over the slew limit behind a driver that is already SLVT (wire9902/A,
# 254.4 ps on the scan_mode net), and hold endpoints with no cell left to slow (three CK_LNK endpoints in u_link_rx,
# -1.6 ps at FF). Those need a new cell and a new route. Hold is listed at both corners: sign-off judges it at SS
# too, and on run T15 one shift path from scan_in[7] to a CK_LNK register in u_link_tx read -5.7 ps at SS while
# every FF endpoint had more than the margin. The stage runs in phases, one corner and one mode a session, on the
# database that flow/eco_apply.tcl wrote:
#   ECO_PHASE=hold  CORNER=FF|SS HOLD_MODE=func|shift  lists the hold endpoints under hold_margin;
#   ECO_PHASE=setup CORNER=SS                       lists the setup and slew repairs, and keeps the hold repairs whose
#                                                   endpoint has setup_guard ps of setup slack at SS;
#   ECO_PHASE=apply                                 inserts the cells, legalizes only them, routes the changed nets
#                                                   globally and in detail, and writes the stage's database again.
# The timer reads the parasitics before the constraints, as sign-off does: the port budgets refer to the register
# nearest the mean clock arrival, and with the constraints read first the flow picked another register, whose
# arrival is 15.5 ps later, and read +11.3 ps at scan_out[8] where sign-off reads -4.2 ps (run T8).
set phase $::env(ECO_PHASE)
set edits_file $build/5_3_eco_route_edits.txt
set hold_file $build/5_3_eco_route_hold.txt

# Margins, in ps.
set hold_margin 4.0
set setup_margin 12.0
set setup_guard 60.0
set slew_limit 240.0
# A net is split only where its wire delay is at least this long.
set min_wire_delay 15.0
# Vault inputs: slew over vault_pin_slew ps where the setup slack at SS is under vault_pin_guard ps.
set vault_pin_slew 100.0
set vault_pin_guard 150.0
# The routed ECO stops above max_edits, since a pre-route margin that is off should be mended before the route. Run
# T20 needed 326 delay cells, 324 of them for shift-mode hold at FF from input ports (u_link_rx request registers and
# the vaults' dfi_dat_rddata pins), which the global-route stage repairs in func mode only, each with over 1 ns of
# setup slack at SS.
set max_edits 400
# Cells within this many um of a new cell have their nets routed again.
set neighbour_reach 1.0

set buffer_cell BUFx16f_ASAP7_75t_SL
set delay_cell HB1xp67_ASAP7_75t_R

proc pin_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set box [$iterm getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

proc pin_arrival {pin delay} {
  set worst ""
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${delay}_$edge]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc timing_session {corner mode} {
  global build
  read_db [stage_db 5_3_eco]
  read_libraries $corner
  set ::clock_tree_built 1
  set_parasitics
  extract_routed $build/5_3_eco_route_[string tolower $corner]_$mode.spef
  read_constraints $mode
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}

switch $phase {
  hold {
    # HOLD ENDPOINTS
    # Every data input of a register or a macro with hold slack under the margin, at this corner in this mode. In
    # shift mode
    # scan_mode is left free, since OpenSTA passes no rising edge through a clock gate whose test enable is held
    # at 1 (see flow/hold.tcl).
    set mode $::env(HOLD_MODE)
    set corner $::env(CORNER)
    timing_session $corner $mode
    if {$mode eq "shift"} {
      unset_case_analysis [get_ports scan_mode]
    }
    report_worst_slack -min -digits 1
    set out [open $hold_file a]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isSequential] && ![$master isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold_margin} {
          puts $out [format "%s %.2f %s %s" [get_full_name $pin] $slack $mode $corner]
          puts [format "eco route: hold endpoint %s at %.2f ps (%s, %s)" [get_full_name $pin] $slack $mode $corner]
          incr count
        }
      }
    }
    close $out
    puts "eco route: $count hold endpoints under $hold_margin ps in $mode mode at $corner"
  }

  setup {
    timing_session SS func
    report_worst_slack -max -digits 1
    set edits {}
    set split_loads {}

    # SETUP: SPLIT THE LONGEST WIRE
    # On each path under the setup margin, the net with the longest wire delay from its driver to the path's next
    # pin gets a buffer halfway along, driving that pin. Only nets of the top are split; a net inside a vault's
    # view or an SRAM cannot be.
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
                        -slack_max [expr {$setup_margin * 1e-12}] -sort_by_slack] {
      set slack [expr {[$path_end slack] * 1e12}]
      set pins [lreverse [[$path_end path] pins]]
      set best ""
      set best_delay 0
      for {set i 1} {$i < [llength $pins]} {incr i} {
        set driver [lindex $pins [expr {$i - 1}]]
        set load [lindex $pins $i]
        if {[get_property $driver direction] ne "output" || [get_property $load direction] ne "input"} continue
        if {[get_property $driver is_port] || [get_property $load is_port]} continue
        set wire [expr {[pin_arrival $load max] - [pin_arrival $driver max]}]
        if {$wire > $best_delay} {
          set best [list $driver $load]
          set best_delay $wire
        }
      }
      set endpoint [get_full_name [$path_end pin]]
      if {$best eq "" || $best_delay < $min_wire_delay} {
        puts [format "eco route: setup %s at %.1f ps, no wire over %.0f ps to split" $endpoint $slack $min_wire_delay]
        continue
      }
      lassign $best driver load
      if {[dict exists $split_loads [get_full_name $load]]} continue
      dict set split_loads [get_full_name $load] 1
      lassign [pin_location $driver] x0 y0
      lassign [pin_location $load] x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      puts [format "eco route: setup %s at %.1f ps, split %s -> %s (%.1f ps of wire) at %.2f %.2f" \
              $endpoint $slack [get_full_name $driver] [get_full_name $load] $best_delay $x $y]
      lappend edits [list split [get_full_name $load] $buffer_cell $x $y]
    }

    # SLEW
    # A load pin over the slew limit gets a buffer halfway from its driver, driving that pin alone.
    set_max_transition $slew_limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set slew_report [sta::redirect_string_end]
    set_max_transition 250 [current_design]
    foreach line [split $slew_report \n] {
      if {![string match "*(VIOLATED)*" $line]} continue
      if {![regexp {^\s*(\S+)\s+\S+\s+(\S+)} $line -> pin_name slew] || [get_pins -quiet $pin_name] eq ""} {
        if {[regexp {^\s*(\S+)\s} $line -> port_name] && [get_ports -quiet $port_name] ne ""} {
          error "eco route: slew over the limit at port $port_name, which no buffer here can mend"
        }
        error "eco route: slew line not understood: $line"
      }
      set pin [get_pins $pin_name]
      if {[get_property $pin direction] ne "input"} continue
      if {[dict exists $split_loads $pin_name]} continue
      dict set split_loads $pin_name 1
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "eco route: $pin_name has no single driver"
      }
      lassign [pin_location $driver] x0 y0
      lassign [pin_location $pin] x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      puts [format "eco route: slew %s at %s ps, split from %s at %.2f %.2f" $pin_name $slew [get_full_name $driver] $x $y]
      lappend edits [list split $pin_name $buffer_cell $x $y]
    }

    # VAULT INPUT SLEW
    # The vault's timing views are characterized from a sharp edge at each input (no driving cell) and give scalar
    # setup constraints, so a slow edge into a vault costs the paths inside it delay that the top's timer does not
    # see. On the routed top of run T8 the top read +45.9 ps at u_vault_3/scan_in[5], whose edge arrives at 159 ps,
    # and flat timing -30.6 ps on the same path, most of it in the vault's hold buffer behind that input. A vault
    # input with a slow edge and little setup slack gets a buffer halfway from its driver.
    foreach pin [get_pins -of_objects [get_cells u_vault_*]] {
      if {[get_property $pin direction] ne "input"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      set rise [get_property $pin slew_max_rise]
      set fall [get_property $pin slew_max_fall]
      if {![string is double -strict $rise] || ![string is double -strict $fall]} continue
      set slew [expr {max($rise, $fall)}]
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slew < $vault_pin_slew || $slew > 1e6 || $slack >= $vault_pin_guard} continue
      set pin_name [get_full_name $pin]
      if {[dict exists $split_loads $pin_name]} continue
      dict set split_loads $pin_name 1
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "eco route: $pin_name has no single driver"
      }
      lassign [pin_location $driver] x0 y0
      lassign [pin_location $pin] x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      puts [format "eco route: vault input %s, edge %.1f ps, setup %.1f ps, split from %s at %.2f %.2f" \
              $pin_name $slew $slack [get_full_name $driver] $x $y]
      lappend edits [list split $pin_name $buffer_cell $x $y]
      # The driver, which keeps half the wire, goes to SLVT as well (same footprint, no new route). On run T9 the
      # split alone left flat timing at -1.4 ps behind an RVT BUFx2 (place6873, 155 ps).
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [[$inst getMaster] getName]
      if {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm CLK] eq "NULL" &&
          [regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
        set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$fast ne "NULL"} {
          puts "eco route: vault input $pin_name, driver [$inst getName] $master -> [$fast getName]"
          lappend edits [list swap [$inst getName] [$fast getName]]
        }
      }
    }

    # HOLD, GUARDED BY SETUP AT SS
    # Each hold endpoint of the hold phases gets a delay cell ahead of its pin, next to it, if its setup slack at SS
    # is at least the guard.
    if {![file exists $hold_file]} {
      error "eco route: $hold_file is missing; the hold phases write it"
    }
    set in [open $hold_file]
    set seen {}
    while {[gets $in line] >= 0} {
      lassign $line pin_name slack mode corner
      if {[dict exists $seen $pin_name]} continue
      dict set seen $pin_name 1
      set pin [get_pins $pin_name]
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup eq "INF"} {
        set setup 1e9
      }
      if {$setup < $setup_guard} {
        puts [format "eco route: hold %s at %.2f ps left, setup at SS %.1f ps" $pin_name $slack $setup]
        continue
      }
      lassign [pin_location $pin] x y
      puts [format "eco route: hold %s at %.2f ps (%s, %s), delay cell, setup at SS %.1f ps" $pin_name $slack $mode \
              $corner $setup]
      lappend edits [list hold $pin_name $delay_cell $x $y]
    }
    close $in
    if {[llength $edits] > $max_edits} {
      error "eco route: [llength $edits] edits, over the $max_edits that a routed ECO is meant for"
    }
    set out [open $edits_file w]
    foreach edit $edits {
      puts $out $edit
    }
    close $out
    puts "eco route: [llength $edits] edits"
  }

  apply {
    read_db [stage_db 5_3_eco]
    read_libraries SS
    set ::clock_tree_built 1
    set_parasitics
    read_constraints func
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_thread_count $route_threads
    set_dont_use $dont_use
    unset_dont_use [get_lib_cells $hold_cells]
    set block [ord::get_db_block]
    set edits {}
    set in [open $edits_file]
    while {[gets $in line] >= 0} {
      if {[string trim $line] ne ""} {
        lappend edits $line
      }
    }
    close $in
    puts "eco route: [llength $edits] edits"
    if {![llength $edits]} {
      write_db [stage_db 5_3_eco]
      exit
    }

    # Threshold swaps keep footprint and pins, and go in before the global router is opened: its callbacks would
    # drop the wiring of a swapped cell's nets.
    set swaps 0
    foreach edit $edits {
      lassign $edit kind name master_name
      if {$kind ne "swap"} continue
      set inst [$block findInst $name]
      set master [[ord::get_db] findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco route: cannot swap $name to $master_name"
      }
      $inst swapMaster $master
      incr swaps
    }
    puts "eco route: $swaps threshold swaps"

    # Only the new cells may move in legalization.
    set status {}
    foreach inst [$block getInsts] {
      dict set status [$inst getName] [$inst getPlacementStatus]
      if {[$inst isPlaced] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
      }
    }
    set_global_routing_layer_adjustment $signal_layers $routing_adjustment
    foreach layer {M2 M4 M6} {
      set_global_routing_layer_adjustment $layer 0.15
    }
    global_route -start_incremental
    set touched {}
    set new_cells {}
    set index 0
    foreach edit $edits {
      lassign $edit kind pin_name cell x y
      if {$kind eq "swap"} continue
      set pin [get_pins $pin_name]
      set net [get_full_name [get_nets -of_objects $pin]]
      set name eco_${kind}_$index
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      # The load pin is now on the buffer's output net.
      set new_net [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
      if {$new_net eq $net} {
        error "eco route: no buffer went in ahead of $pin_name"
      }
      dict set touched $net 1
      dict set touched $new_net 1
      # The resizer appends a number to the name it is given, so the new cell is found as the driver of its net.
      foreach iterm [[$block findNet $new_net] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend new_cells [$iterm getInst]
        }
      }
      incr index
    }
    detailed_placement
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [dict get $status $name]
      }
    }
    check_placement -verbose

    # NEIGHBOURS OF THE NEW CELLS
    # A new cell can take the access point of a pin beside it whose net keeps its old wire, so every signal net of a
    # standard cell within neighbour_reach um of a new cell is routed again as well. Clock nets keep their wires.
    # (The stop of run T20 on u_arbiter/entry_slot[8] SE, DRT-1231, was not such a pin: no new cell lay within 30 um
    # of it. flow/eco_route_apply.sh handles those stops.)
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {round($neighbour_reach * $micron)}]
    set bucket [expr {4 * $reach}]
    set grid [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
          dict lappend grid "$bx $by" $inst
        }
      }
    }
    set neighbours 0
    foreach cell $new_cells {
      set box [$cell getBBox]
      set x0 [expr {[$box xMin] - $reach}]
      set x1 [expr {[$box xMax] + $reach}]
      set y0 [expr {[$box yMin] - $reach}]
      set y1 [expr {[$box yMax] + $reach}]
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          if {![dict exists $grid "$bx $by"]} continue
          foreach inst [dict get $grid "$bx $by"] {
            set other [$inst getBBox]
            if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
            foreach iterm [$inst getITerms] {
              set net [$iterm getNet]
              if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
              if {![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] 1
                incr neighbours
              }
            }
          }
        }
      }
    }
    puts "eco route: $neighbours nets of neighbouring cells routed again"

    # PINS WITHOUT ACCESS
    # flow/eco_route_apply.sh names here the pins on which an earlier attempt's detailed route stopped (DRT-1231).
    # Their nets are routed again as well. A name that matches no pin is an error.
    set access_file $build/5_3_eco_route_access.txt
    if {[file exists $access_file]} {
      set in [open $access_file]
      foreach line [split [read $in] \n] {
        if {$line eq ""} continue
        set cut [string last / $line]
        set inst [$block findInst [string range $line 0 [expr {$cut - 1}]]]
        if {$cut < 0 || $inst eq "NULL"} {
          error "eco route: no instance for the access pin $line"
        }
        set iterm [$inst findITerm [string range $line [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          error "eco route: no net at the access pin $line"
        }
        dict set touched [[$iterm getNet] getName] 1
        puts "eco route: net [[$iterm getNet] getName] of $line routed again"
      }
      close $in
    }

    # The changed nets lose their wires and are routed again.
    dict for {net_name _} $touched {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco route: net $net_name not found"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -resistance_aware
    detailed_route -output_drc $build/reports/5_3_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    global_connect
    write_db [stage_db 5_3_eco]
  }

  default {
    error "eco route: ECO_PHASE must be hold, setup or apply"
  }
}
