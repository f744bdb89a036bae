source flow/handoff_session.tcl

# The SDC in constraints/ takes each port budget's reference register from at_mean_arrival, a procedure of the
# sign-off installation that an integrator does not have. Here it is read as sign-off reads it, on this corner's
# database with the tree built, and the hand-off copy names the register that it chose at this corner.
set mode $::env(MODE)
set run $::env(RUN)
set source constraints/$level/$mode.sdc

# SHIFT MODE CLOCK GATES
# This OpenSTA passes no rising edge through an integrated clock gate whose test enable is held at 1 by case
# analysis, so in shift mode the registers behind the divided clocks' gates would drop out of the mean, and a
# register other than sign-off's would be chosen at some corners. scan_mode is therefore left free while the SDC is
# read here. The copy keeps its case analysis.
if {$mode eq "shift"} {
  rename set_case_analysis set_case_analysis_kept
  proc set_case_analysis {value objects} {
    set kept {}
    foreach object $objects {
      if {[get_full_name $object] ne "scan_mode"} {
        lappend kept $object
      }
    }
    if {[llength $kept]} {
      set_case_analysis_kept $value $kept
    }
  }
}

# SIGN-OFF READING
read_spef $out/${level}_ss_tt_ff.spef
set ::clock_tree_built 1
read_sdc $source

set reference {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin [get_full_name $::clock_arrival::chosen($key)]
  if {[dict exists $reference $clock] && [dict get $reference $clock] ne $pin} {
    error "$source chose two reference registers for $clock ([dict get $reference $clock] and $pin)"
  }
  dict set reference $clock $pin
}
if {![dict size $reference]} {
  error "$source chose no reference register"
}

# HAND-OFF COPY
# Every at_mean_arrival becomes the register clock pin that it returned, every mean_clock_arrival the number that it
# returns in this session, and the helper's source line goes. The clocks are propagated at the end, as
# at_mean_arrival did for the built tree.
set input [open $source]
set lines [split [string trimright [read $input]] \n]
close $input

set copy {}
set previous ""
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    if {![string match "*/opt/signoff/sdc.tcl*" $line]} {
      error "$source reads a file other than the sign-off helper: $line"
    }
    set previous skipped
    continue
  }
  if {$previous eq "skipped" && [string trim $line] eq ""} {
    set previous ""
    continue
  }
  set previous ""
  if {[regexp {\[at_mean_arrival\s+(\S+)\]} $line -> clock]} {
    if {![dict exists $reference $clock]} {
      error "$source asks for the reference of $clock, which the session did not choose"
    }
    set pin [dict get $reference $clock]
    lappend copy "# Reference register of $clock, nearest its mean register latency on $run at $corner"
    set line [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] \
      $line]
  }
  if {[regexp {\[mean_clock_arrival\s+(\S+)\]} $line -> clock]} {
    set arrival [format %.3f [mean_clock_arrival $clock]]
    lappend copy "# Mean arrival of $clock at its registers on $run at $corner"
    set line [string map [list "\[mean_clock_arrival $clock\]" $arrival] $line]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/} $line]} {
    error "$source still needs the sign-off helper after the copy: $line"
  }
  lappend copy $line
}

lappend copy "" "# CLOCK TREE" "set_propagated_clock \[all_clocks\]"
set output [open $out/${level}_${mode}_$lower.sdc w]
puts $output [join $copy \n]
close $output
puts "handoff_sdc: $out/${level}_${mode}_$lower.sdc, reference registers [dict values $reference]"
