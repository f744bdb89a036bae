# Copies a netlist with one inverter on a master that no Liberty view has, which must link as a black box and fail.
lassign $argv source target
set input [open $source]
set text [read $input]
close $input
if {![regexp -indices {\mINVx1_ASAP7_75t_R\M} $text where]} {
  error "no INVx1_ASAP7_75t_R in $source"
}
set output [open $target w]
puts -nonewline $output [string replace $text {*}$where INVx1_ASAP7_75t_MISSING]
close $output
puts "case: one INVx1_ASAP7_75t_R in $target renamed"
