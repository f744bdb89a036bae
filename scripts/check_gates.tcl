set level $::env(LEVEL)
set database $::env(CHECK_DB)
set report_dir [expr {[info exists ::env(CHECK_REPORT_DIR)] ? $::env(CHECK_REPORT_DIR) : "build/checks/$level"}]
file mkdir $report_dir
set report [open $report_dir/gates.txt w]
set passed 0
set failed 0

proc say {line} {
  global report
  puts $line
  puts $report $line
}

proc verdict {item ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    say "PASS $item: $detail"
  } else {
    incr failed
    say "FAIL $item: $detail"
  }
}

if {![file exists $database]} {
  say "FAIL database: $database does not exist"
  close $report
  exit 1
}
read_db $database
set block [ord::get_db_block]

# CELL CLASSES
# Buffers and inverters are not counted as levels of logic. Registers, macro outputs and tie cells start a cone.
proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match ICG* $name]} { return gate }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $name]} { return register }
  if {[regexp {^(BUF|HB|CKBUF)} $name]} { return buffer }
  if {[string match INV* $name]} { return inverter }
  if {[string match TIE* $name]} { return tie }
  return logic
}

proc signal_iterms {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} continue
    if {[$iterm getIoType] eq $direction} { lappend result $iterm }
  }
  return $result
}

# driver of a net: {inst ITERM} or {port NAME} or {none {}}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [list inst $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  return [list none {}]
}

# CLOCK ROOT
# The first port or cell behind a clock pin that is not a buffer, an inverter or a group gate. Registers behind a
# group gate share the root of that gate's clock, and each divider starts a root of its own.
array set roots {}
proc clock_root {net} {
  global roots divider_patterns
  set key [$net getName]
  if {[info exists roots($key)]} { return $roots($key) }
  set start $key
  for {set step 0} {$step < 64} {incr step} {
    lassign [driver $net] kind object
    if {$kind ne "inst"} {
      set root [expr {$kind eq "port" ? $object : "undriven"}]
      break
    }
    set inst [$object getInst]
    set class [cell_class $inst]
    set divider 0
    foreach pattern $divider_patterns {
      if {[string match $pattern [$inst getName]]} { set divider 1 }
    }
    if {$class in {buffer inverter}} {
      set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
    } elseif {$class eq "gate" && !$divider} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set root [$inst getName]
      break
    }
  }
  if {$step == 64} { set root "no root within 64 cells" }
  set roots($start) $root
  return $root
}

# ENABLE CONE
# Returns {levels starts}, where levels counts logic cells on the longest path from a start point and starts
# lists the kinds of start point reached (register ROOT, tie, port NAME, undriven, loop). A register start names
# the root of its clock.
array set cone {}
proc enable_depth {net} {
  global cone
  set key [$net getName]
  if {[info exists cone($key)]} { return $cone($key) }
  set cone($key) {0 loop}
  lassign [driver $net] kind object
  if {$kind eq "port"} {
    set result [list 0 [list "port $object"]]
  } elseif {$kind eq "none"} {
    set result [list 0 undriven]
  } else {
    set inst [$object getInst]
    set class [cell_class $inst]
    if {$class eq "register"} {
      set result [list 0 [list "register [clock_root [[$inst findITerm CLK] getNet]]"]]
    } elseif {$class in {macro tie gate}} {
      set result [list 0 [list $class]]
    } else {
      set levels 0
      set starts {}
      foreach input [signal_iterms $inst INPUT] {
        lassign [enable_depth [$input getNet]] input_levels input_starts
        if {$input_levels > $levels} { set levels $input_levels }
        foreach start $input_starts {
          if {$start ni $starts} { lappend starts $start }
        }
      }
      if {$class eq "logic"} { incr levels }
      set result [list $levels $starts]
    }
  }
  set cone($key) $result
  return $result
}

# TEST ENABLE SOURCE
# Follows buffers and inverters back to a port. Returns {port inverters}.
proc test_source {net} {
  set inverters 0
  for {set step 0} {$step < 64} {incr step} {
    lassign [driver $net] kind object
    if {$kind eq "port"} { return [list $object $inverters] }
    if {$kind eq "none"} { return [list undriven $inverters] }
    set inst [$object getInst]
    set class [cell_class $inst]
    if {$class ni {buffer inverter}} { return [list "[$inst getName] ([[$inst getMaster] getName])" $inverters] }
    if {$class eq "inverter"} { incr inverters }
    set net [[lindex [signal_iterms $inst INPUT] 0] getNet]
  }
  return [list "no port within 64 cells" $inverters]
}

# CLOCK FANOUT
# Registers clocked by a gate's output directly or through clock buffers and inverters, gates below it, and any
# other load of the gated clock.
proc clock_fanout {net} {
  set registers 0
  set buffers 0
  set gates {}
  set other {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set class [cell_class $inst]
      if {$class in {buffer inverter}} {
        incr buffers
        foreach output [signal_iterms $inst OUTPUT] { lappend nets [$output getNet] }
      } elseif {$class eq "register"} {
        incr registers
      } elseif {$class eq "gate"} {
        lappend gates [$inst getName]
      } else {
        lappend other [$inst getName]
      }
    }
  }
  return [list $registers $buffers $gates $other]
}

# GATES
# The dividers are the gates that make CK_DAT and CK_LNK. They are held open by scan_mode in shift, and are listed
# apart. Every other gate is a register group's gate and takes scan_en.
set max_levels 2
set divider_patterns {u_dat_clock/u_gate/* u_clocks/u_link_gate/*}
set functional 0
set dividers 0

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[cell_class $inst] ne "gate"} continue
  set name [$inst getName]
  set divider 0
  foreach pattern $divider_patterns {
    if {[string match $pattern $name]} { set divider 1 }
  }
  set pins {}
  foreach pin {CLK GCLK ENA SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      verdict "gate $name" 0 "pin $pin is not connected"
      set pins {}
      break
    }
    dict set pins $pin [$iterm getNet]
  }
  if {![llength $pins]} continue

  lassign [clock_fanout [dict get $pins GCLK]] registers buffers gates other
  lassign [enable_depth [dict get $pins ENA]] levels starts
  lassign [test_source [dict get $pins SE]] source inverters
  set line "GATE $name [expr {$divider ? "divider" : "group"}] clock=[[dict get $pins CLK] getName]"
  append line " gated=[[dict get $pins GCLK] getName] registers=$registers clock_buffers=$buffers"
  append line " gates_below=[llength $gates] other_loads=[llength $other]"
  append line " enable=[[dict get $pins ENA] getName] enable_levels=$levels enable_starts=[join [lsort -unique $starts] ,]"
  append line " test_enable=[[dict get $pins SE] getName] test_source=$source"
  say $line

  if {$divider} {
    incr dividers
    verdict "divider $name" [expr {$source eq "scan_mode" && $inverters % 2 == 0}] \
      "test enable from $source through $inverters inverters, scan_mode expected"
    continue
  }
  incr functional
  set problems {}
  if {$levels > $max_levels} { lappend problems "enable $levels levels of logic from registers, at most $max_levels" }
  set root [clock_root [dict get $pins CLK]]
  foreach start $starts {
    if {[string match "register *" $start]} {
      if {$start ne "register $root"} { lappend problems "enable from a $start, not of the gate's clock ($root)" }
    } elseif {$start ni {macro tie gate}} {
      lappend problems "enable reached from $start"
    }
  }
  if {$source ne "scan_en" || $inverters % 2} {
    lappend problems "test enable from $source through $inverters inverters, scan_en expected"
  }
  if {$registers == 0} { lappend problems "gates no register" }
  if {[llength $other]} { lappend problems "gated clock drives logic: [lrange $other 0 3]" }
  if {[llength $problems]} {
    verdict "gate $name" 0 [join $problems "; "]
  } else {
    verdict "gate $name" 1 "$registers registers, enable $levels levels of logic, test enable on scan_en"
  }
}

say "gates $level: $functional group gates, $dividers divider gates, $passed passed, $failed failed (levels count logic cells, not buffers or inverters)"
close $report
exit [expr {$failed > 0}]
