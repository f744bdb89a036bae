# The scan flops' own SE pins, for case analysis in place of the scan_en port. Held at 1 through the port, the clock
# gates' SE pins pass no rising edge in OpenSTA, and the gated flops then lose their checks.
proc scan_select_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == SE"]
    }
  }
  return $pins
}
