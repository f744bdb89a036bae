lassign $argv mode output flat_setup flat_hold view_setup view_hold
set limit 5.0
set listed 50
set passed 0
set failed 0
set verdicts {}

proc verdict {item ok detail} {
  global passed failed verdicts
  if {$ok} {
    incr passed
    lappend verdicts "PASS $item: $detail"
  } else {
    incr failed
    lappend verdicts "FAIL $item: $detail"
  }
}

# {pin {field ...}} from a table with the given header line.
proc read_pins {file header} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne [join $header \t]} {
    error "$file: header is not \"$header\""
  }
  set pins {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header] || [dict exists $pins [lindex $fields 0]]} {
      error "$file: line not understood: $line"
    }
    dict set pins [lindex $fields 0] [lrange $fields 1 end]
  }
  return $pins
}

# TABLE
# Each check lists the worst pins of each side by the flat figure, among those that the flat run timed by path.
# The difference is the top's slack less the flat slack, so a positive one is optimism at the top. A pin that the
# top holds at a constant is left out: in shift mode the flat run frees scan_mode for the clock gates, which the
# top's constraints hold at 1.
set rows {}
foreach {check flat_file view_file} [list "setup SS" $flat_setup $view_setup "hold FF" $flat_hold $view_hold] {
  set flat [read_pins $flat_file {pin side slack source}]
  set view [read_pins $view_file {pin side slack slew net}]
  set item views/$mode/[lindex $check 0]

  set unmatched {}
  foreach pin [lsort -unique [concat [dict keys $flat] [dict keys $view]]] {
    if {![dict exists $flat $pin] || ![dict exists $view $pin]} {
      lappend unmatched $pin
    }
  }
  set example [expr {[llength $unmatched] ? " ([lindex $unmatched 0] ...)" : ""}]
  verdict $item/pins [expr {[llength $unmatched] == 0 && [dict size $flat] > 0}] \
    "[dict size $flat] vault pins flat, [dict size $view] at the top, [llength $unmatched] in one run only$example"

  foreach side {input output} {
    set timed {}
    dict for {pin fields} $flat {
      lassign $fields pin_side slack source
      if {$pin_side eq $side && $source eq "path" && $slack ne "none"} {
        lappend timed [list $pin $slack]
      }
    }
    set worst ""
    set blind {}
    set constant 0
    set count 0
    foreach entry [lsort -real -index 1 $timed] {
      lassign $entry pin flat_slack
      set top_slack [expr {[dict exists $view $pin] ? [lindex [dict get $view $pin] 1] : "none"}]
      if {$top_slack eq "constant"} {
        incr constant
        continue
      }
      if {$count == $listed} {
        break
      }
      incr count
      if {$top_slack eq "none"} {
        lappend blind $pin
        lappend rows [list $check $side $pin none [format %.2f $flat_slack] none]
        continue
      }
      set difference [expr {$top_slack - $flat_slack}]
      lappend rows [list $check $side $pin [format %.2f $top_slack] [format %.2f $flat_slack] \
        [format %+.2f $difference]]
      if {$worst eq "" || $difference > [lindex $worst 0]} {
        set worst [list $difference $pin $top_slack $flat_slack]
      }
    }
    if {$worst eq ""} {
      verdict $item/$side 0 "no vault $side pin timed by path in both runs"
      continue
    }
    lassign $worst difference pin top_slack flat_slack
    set example [expr {[llength $blind] ? " ([lindex $blind 0] ...)" : ""}]
    verdict $item/$side [expr {$difference <= $limit && [llength $blind] == 0}] \
      [format "worst difference %+.1f ps at %s (top %.1f ps, flat %.1f ps) over %d pins, limit %.1f ps, %d without\
        a check at the top%s, %d held constant there" $difference $pin $top_slack $flat_slack $count $limit \
        [llength $blind] $example $constant]
  }
}

# SLEW AT THE VAULT INPUTS
# The top's slower edge at each input pin at SS, for the slew that the views would have to be characterized at.
set slews {}
dict for {pin fields} [read_pins $view_setup {pin side slack slew net}] {
  lassign $fields side slack slew net
  if {$side eq "input" && $slack ni {none constant}} {
    lappend slews [list $pin $slew $net]
  }
}
set slews [lsort -real -decreasing -index 1 $slews]
set count [llength $slews]

# REPORT
set lines [list "Vault boundary of vsc_top in $mode mode: the top's run on the vault views against flat timing" ""]
lappend lines [format "%-9s %-7s %-36s %9s %9s %9s" check side pin top_ps flat_ps diff_ps]
foreach row $rows {
  lappend lines [format "%-9s %-7s %-36s %9s %9s %9s" {*}$row]
}
lappend lines "" "Slew at the vault input pins in the top's run at SS, over $count pins with a check:"
if {$count} {
  lappend lines [format "  max %.1f ps, 99th percentile %.1f ps, median %.1f ps" [lindex $slews 0 1] \
    [lindex $slews [expr {int(0.01 * $count)}] 1] [lindex $slews [expr {$count / 2}] 1]]
  foreach entry [lrange $slews 0 19] {
    lappend lines [format "  %8.1f ps  %-36s %s" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
  }
}
lappend lines "" {*}$verdicts "$passed passed, $failed failed"

set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts [join $verdicts \n]
exit [expr {$failed > 0}]
