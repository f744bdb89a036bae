proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {file} {
  if {![file readable $file]} {
    error "missing input $file"
  }
  return $file
}

set corner [setting CORNER SS]
set mode [setting MODE func]
set suffix [string tolower $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Each vault is its Liberty view here, as in the top's own run and sign-off.
suppress_msg 1212
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty [need_file $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release]
  }
}
read_liberty [need_file $lib_dir/fakeram7_64x256.lib]
read_liberty [need_file [setting VAULT_VIEW build/flow_vsc_vault/vsc_vault_$suffix.lib]]

read_verilog [need_file build/flow_vsc_top/6_final.v]
link_design vsc_top

# PARASITICS AND CONSTRAINTS
# The SPEF comes before the constraints, as in sign-off, because the port budgets refer to the register nearest the
# mean clock arrival, which the constraints choose when they are read.
read_spef [need_file build/flow_vsc_top/6_final_$suffix.spef]
set ::clock_tree_built 1
read_sdc [need_file constraints/vsc_top/$mode.sdc]
set_propagated_clock [all_clocks]

# VAULT PINS
# An input pin is an endpoint of the view's setup and hold checks, so the slack at the pin is the top's figure. An
# output pin starts the paths of the view's clock-to-output arc, and its figure is the worst path through it: the
# slack at a macro's output pin read up to 28 ps higher than that path (u_vault_3/cpl_valid, func at SS, run T11).
# The slew is the slower edge.
set delay [expr {$corner eq "FF" ? "min" : "max"}]
set lines [list [join {pin side slack slew net} \t]]
set timed 0
set filter "name != ck_cmd && name != VDD && name != VSS"
foreach pin [get_pins -filter $filter {u_vault_0/* u_vault_1/* u_vault_2/* u_vault_3/*}] {
  set slack [get_property $pin slack_$delay]
  if {[get_property $pin direction] eq "output" && [string is double -strict $slack] && abs($slack) < 1e20} {
    set through ""
    foreach path [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1] {
      if {$through eq "" || [get_property $path slack] < $through} {
        set through [get_property $path slack]
      }
    }
    if {$through ne ""} {
      set slack $through
    }
  }
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    set slack [format %.2f $slack]
    incr timed
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    set slack constant
  } else {
    set slack none
  }
  set net [$pin net]
  lappend lines [join [list [get_full_name $pin] [get_property $pin direction] $slack \
    [format %.2f [get_property $pin slew_max]] [expr {$net eq "NULL" ? "none" : [get_full_name $net]}]] \t]
}

set table [setting VIEW_PINS build/flat/paths/view_boundary_${mode}_${suffix}_pins.txt]
file mkdir [file dirname $table]
set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts "view boundary: [expr {[llength $lines] - 1}] vault pins, $timed timed ($delay), written to $table"

# PORT REFERENCES
# The register that each port budget of this run counts from, for flat timing to count from the same one.
set references {}
set clocks {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  if {$clock in $clocks} {
    error "two reference registers for $clock"
  }
  lappend clocks $clock
  lappend references [join [list $clock [get_full_name $::clock_arrival::chosen($key)]] \t]
}
if {![llength $references]} {
  error "no port budget chose a reference register"
}
set reference_table [string map {_pins.txt _refs.txt} $table]
if {$reference_table eq $table} {
  error "$table: a pin table's name must end in _pins.txt"
}
set channel [open $reference_table w]
puts $channel [join $references \n]
close $channel
puts "view boundary: [llength $references] reference registers written to $reference_table"
