# Removes the spare cluster nearest the middle of the core, which leaves points farther than the floorplan check's
# reach from any cluster.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

set nearest ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_dff$} [$inst getName] -> prefix]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 1]} {
    set nearest [list $prefix $distance]
  }
}
set prefix [lindex $nearest 0]

set nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] ${prefix}_*]
foreach name $nets {
  [$block findNet $name] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match ${prefix}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach name $nets {
  odb::dbNet_destroy [$block findNet $name]
}
puts "removed cluster $prefix"
write_db $::env(BAD_DB)
