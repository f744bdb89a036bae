# Links a hand-off folder file by file into a copy whose func SDC at SS sources the sign-off helper again, which the
# manifest must refuse.
lassign $argv good bad
file mkdir $bad
foreach path [glob -directory $good *] {
  if {[file tail $path] ne "MANIFEST.txt"} {
    file link -symbolic $bad/[file tail $path] [file normalize $path]
  }
}
set sdc [glob -directory $bad *_func_ss.sdc]
set input [open $sdc]
set text [read $input]
close $input
file delete $sdc
set output [open $sdc w]
puts -nonewline $output "source /opt/signoff/sdc.tcl\n\n$text"
close $output
puts "case: $sdc sources /opt/signoff/sdc.tcl"
