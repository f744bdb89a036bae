lassign $argv mode output
set top_sdc constraints/vsc_top/$mode.sdc
set flat_sdc constraints/flat/$mode.sdc

# {header text ...} in file order; the lines before the first capital header go under the empty header.
proc sections {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set result [dict create "" ""]
  set header ""
  foreach line $lines {
    if {[regexp {^# ([A-Z][A-Z0-9 ]+)$} $line -> name]} {
      set header $name
      if {[dict exists $result $header]} {
        error "$file: section $header appears twice"
      }
      dict set result $header ""
    }
    dict append result $header $line\n
  }
  return $result
}

set merged [sections $top_sdc]

# MERGE
# A flat section replaces the top's section of the same name in place. Sections named VAULT are new and follow the
# top's. Any other name must exist in the top, so that a renamed top section stops the merge instead of leaving
# both versions in force. The top's shift constraints hold flat without change and have no flat file.
if {[file exists $flat_sdc]} {
  set flat [sections $flat_sdc]
  if {[string trim [dict get $flat ""]] ne ""} {
    error "$flat_sdc: lines before the first section"
  }
  dict unset flat ""
  dict for {header text} $flat {
    if {[dict exists $merged $header]} {
      dict set merged $header $text
      puts "flat sdc: $header from $flat_sdc"
    } elseif {[string match "VAULT *" $header]} {
      dict set merged $header $text
      puts "flat sdc: $header added from $flat_sdc"
    } else {
      error "$flat_sdc: section $header is not in $top_sdc"
    }
  }
}

# PORT REFERENCES
# Flat timing names the top's reference registers before it reads this file, and they replace the sign-off
# procedure once it is loaded.
set source_line "source /opt/signoff/sdc.tcl"
set head [dict get $merged ""]
if {[string first $source_line\n $head] < 0} {
  error "$top_sdc: no line '$source_line' ahead of the first section"
}
set references "if {\[info exists ::flat_port_refs\]} {\n  source scripts/flat_port_refs.tcl\n}"
dict set merged "" [string map [list $source_line\n "$source_line\n$references\n"] $head]

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join [lmap text [dict values $merged] {string trim $text \n}] \n\n]
close $channel
