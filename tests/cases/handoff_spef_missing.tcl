# Links a hand-off folder file by file into a copy without its SPEF, which the manifest must refuse.
lassign $argv good bad
file mkdir $bad
foreach path [glob -directory $good *] {
  if {[file tail $path] ne "MANIFEST.txt"} {
    file link -symbolic $bad/[file tail $path] [file normalize $path]
  }
}
set spef [glob -directory $bad *.spef]
file delete $spef
puts "case: $spef left out"
