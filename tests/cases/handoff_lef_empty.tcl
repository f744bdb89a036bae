# Links a hand-off folder file by file into a copy whose LEF is empty, which the manifest must refuse.
lassign $argv good bad
file mkdir $bad
foreach path [glob -directory $good *] {
  if {[file tail $path] ne "MANIFEST.txt"} {
    file link -symbolic $bad/[file tail $path] [file normalize $path]
  }
}
set lef [glob -directory $bad *.lef]
file delete $lef
close [open $lef w]
puts "case: $lef emptied"
