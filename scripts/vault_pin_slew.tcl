# Slew at each vault's clock pin on the routed top, against the slew at which the vault's views are characterized.
#
# The views give the clock pin's arcs at one input slew (view_clock_slew in flow/vsc_vault/settings.tcl), since
# write_timing_model indexes them by output load alone. This measures the slew that the pin receives:
#   VIEW=1  the top as sign-off times it, each vault a Liberty view, with SPEF_FILE (sign-off's parasitics);
#   VIEW=0  flat, the vault netlists in place (scripts/flat_design.tcl), at the input of the vault's first tree cells,
#           so the wire inside the vault from its pin to its pin buffer counts too.
# It prints one line per vault and exits non-zero if a pin has no slew.
# Usage: CORNER=SS VIEW=1 SPEF_FILE=... sta -exit scripts/vault_pin_slew.tcl
#        CORNER=SS VIEW=0 FLAT_VIEWS=build/flat/6_final FLAT_SDC=build/flat/sdc sta -exit scripts/vault_pin_slew.tcl

proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set corner [env_or CORNER SS]
set view [env_or VIEW 1]
set vaults {u_vault_0 u_vault_1 u_vault_2 u_vault_3}
source flow/vsc_vault/settings.tcl
set characterized [dict get $view_clock_slew $corner]

proc need {file} {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    exit 1
  }
  return $file
}

if {$view} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  suppress_msg 1212
  set lib_dir $platform/lib/NLDM
  foreach vt {L R SL} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty [need $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release]
    }
  }
  read_liberty [need $lib_dir/fakeram7_64x256.lib]
  read_liberty [need build/flow_vsc_vault/vsc_vault_[string tolower $corner].lib]
  read_verilog [need build/flow_vsc_top/6_final.v]
  link_design vsc_top
  read_spef [need [env_or SPEF_FILE build/signoff/vsc_top/parasitics/$corner.spef]]
  set ::clock_tree_built 1
  read_sdc [need constraints/vsc_top/func.sdc]
  set_propagated_clock [all_clocks]
  set where "top with vault views, at the macro pin"
} else {
  set ::env(CORNER) $corner
  set ::env(MODE) func
  set ::flat_scan_mode_budget 0
  source scripts/flat_design.tcl
  set where "flat, at the vault's first tree cells"
}

set bad 0
puts [format "%-10s %-6s %-44s %8s %8s %8s" vault corner where rise_ps fall_ps view_ps]
foreach vault $vaults {
  if {$view} {
    set pins [get_pins $vault/ck_cmd]
  } else {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $vault/ck_cmd]] {
      if {[get_property $pin direction] eq "input" && ![get_property [get_cells -of_objects $pin] is_hierarchical]} {
        lappend pins $pin
      }
    }
  }
  set rise {}
  set fall {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {[string is double -strict $slew] && abs($slew) < 1e12} {
        lappend $edge $slew
      }
    }
  }
  if {![llength $rise] || ![llength $fall]} {
    puts "FAIL $vault/ck_cmd: no slew at [llength $pins] pins"
    incr bad
    continue
  }
  puts [format "%-10s %-6s %-44s %8.1f %8.1f %8.1f" $vault $corner $where \
    [tcl::mathfunc::max {*}$rise] [tcl::mathfunc::max {*}$fall] $characterized]
}
exit [expr {$bad > 0}]
