# Flat timing applies the top's constraints to the flat netlist. In the top's own run the vaults are Liberty views,
# so at_mean_arrival ranks only the top's registers; flat, the vaults' registers move the mean and the choice (about
# 9 ps later at the scan inputs on run T12). Each port budget here counts from the register that the top's run
# chose for the same mode and corner, from the table that scripts/view_boundary.tcl writes. The clock is still
# measured first, as sign-off's procedure does, which propagates every clock and times the design.
proc at_mean_arrival {clock} {
  ::clock_arrival::measure $clock
  if {![dict exists $::flat_port_refs $clock]} {
    error "at_mean_arrival: the top's run chose no reference register for $clock"
  }
  set name [dict get $::flat_port_refs $clock]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "at_mean_arrival: the reference register $name of $clock is not in the flat netlist"
  }
  return [list -clock $clock -reference_pin $pin]
}

# A virtual clock's latency is read at the same register, as the arrival of the clock's rising edge there.
proc mean_clock_arrival {clock {corner ""}} {
  set pin [lindex [at_mean_arrival $clock] end]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set name [get_name [get_clocks $clock]]
  if {![dict exists $arrivals $name] || [dict size [dict get $arrivals $name]] != 1} {
    error "mean_clock_arrival: no single arrival of $clock at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [lindex [dict get $arrivals $name] 1]]
}
