# ECO helper: source it in a session with the database read, then
#   spare_find NAND2 30.0 50.0
# returns the nearest unused spare of that function to (x, y) in um, as {instance master distance_um}.

set spare_functions {
  NAND2 NAND2x INV INVx NOR2 NOR2x AND2 AND2x OR2 OR2x AOI22 AOI22x OAI22 OAI22x MUX2 AO22x DFF DFFHQNx
}

# A spare is unused while every input is on its cluster's tie net and every output is open.
proc spare_unused {inst} {
  regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL" || ![regexp "^${prefix}_(lo|hi)\$" [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc spare_find {function x y} {
  global spare_functions
  if {![dict exists $spare_functions $function]} {
    error "no spare function $function; known: [dict keys $spare_functions]"
  }
  set prefix [dict get $spare_functions $function]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set best {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match $prefix* [[$inst getMaster] getName]]} continue
    if {![spare_unused $inst]} continue
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $micron - $x, \
      ([$box yMin] + [$box yMax]) / 2.0 / $micron - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list [$inst getName] [[$inst getMaster] getName] [format %.2f $distance]]
    }
  }
  if {$best eq ""} {
    error "no unused $function spare left"
  }
  return $best
}
