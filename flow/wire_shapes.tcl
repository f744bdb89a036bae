# Writes every routed segment of the signal and clock nets, as the database gives it with its extensions, one
# rectangle a line: layer, then x and y of two corners in database units.
read_db $::env(WIRE_DB)
set out [open $::env(WIRE_SHAPES) w]
set count 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      puts $out "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr count
    }
  }
}
close $out
if {$count == 0} {
  error "no routed segment found in $::env(WIRE_DB)"
}
puts "wire shapes: $count segments"
