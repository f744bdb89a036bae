# Cuts scan chain 3 of the placed vault at its fifth flop, which the floorplan check must refuse.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
for {set step 0} {$step < 5} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SI D} && [regexp {^(SDF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      set stage $iterm
    }
  }
  set inst [$stage getInst]
  set net [[$inst findITerm [expr {[regexp {^DLL} [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
}
$stage disconnect
write_db $::env(BAD_DB)
