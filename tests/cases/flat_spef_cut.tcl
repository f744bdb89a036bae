# Copies a SPEF with its first net alone, so that the copy that reads it is left unannotated. One net is kept
# because a SPEF without nets does not parse.
lassign $argv source target
set input [open $source]
set output [open $target w]
set keep 1
set nets 0
while {[gets $input line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr nets
    set keep [expr {$nets == 1}]
  }
  if {$keep} {
    puts $output $line
  }
}
close $input
close $output
puts "case: [expr {$nets - 1}] of $nets nets left out of $target"
if {$nets < 2} {
  error "too few nets in $source"
}
