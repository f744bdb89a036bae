# Copies a vault view with every setup constraint 60 ps lower, so that the top's run reads each vault input that
# much better than flat timing does.
lassign $argv source target
set input [open $source]
set output [open $target w]
set setup 0
set lowered 0
while {[gets $input line] >= 0} {
  if {[string match {*timing()*} $line]} {
    set setup 0
  } elseif {[string match {*timing_type : setup_rising;*} $line]} {
    set setup 1
  } elseif {$setup && [regexp {^(\s*values\(")([-0-9., ]+)("\);)$} $line -> head values tail]} {
    set lower {}
    foreach value [split $values ,] {
      lappend lower [format %.5f [expr {[string trim $value] - 60.0}]]
    }
    set line $head[join $lower ", "]$tail
    incr lowered
  }
  puts $output $line
}
close $input
close $output
puts "case: $lowered setup constraints lowered by 60 ps in $target"
if {$lowered == 0} {
  error "no setup constraint in $source"
}
