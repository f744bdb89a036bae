read_db $::env(CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  lappend cells $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# SLVT twins until 40% of the cells
set goal [expr {0.40 * [llength $cells]}]
foreach inst $cells {
  if {$slvt >= $goal} break
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr slvt
    }
  }
}
puts "$slvt of [llength $cells] cells SLVT"

write_db $::env(BAD_DB)
