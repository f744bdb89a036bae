# Scan inputs of the flops of one chain, in shift order. Lockup latches and the buffers that placement put on the
# chain are passed through.
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set stage [next_flop $net]] ne "NULL"} {
    lappend flops $stage
    set net [[[$stage getInst] findITerm QN] getNet]
  }
  return $flops
}

proc next_flop {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set passes {}
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [regexp {^SDF} $cell]} {
      return $iterm
    }
    if {$pin eq "D" && [regexp {^DLL} $cell]} {
      lappend passes [[$iterm getInst] findITerm Q]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $cell]} {
      lappend passes [[$iterm getInst] findITerm Y]
    }
  }
  foreach output $passes {
    set stage [next_flop [$output getNet]]
    if {$stage ne "NULL"} {
      return $stage
    }
  }
  return NULL
}
