source flow/common.tcl

read_db [stage_db 2_1_floorplan]
set db [ord::get_db]
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]

# PLAIN FLOPS TO SCAN FLOPS
# SDFH and SDFL have the QN output of the DFFHQN and DFFLQN that synthesis maps to, so only SE and SI are new.
# odb has no swap between masters with different pins, so each flop is rebuilt under its own name.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> edge drive vt]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $cell]} {
    lappend refused "[$inst getName] ($cell)"
  }
}

puts "scan replacement: $swapped flops swapped"
if {[llength $refused]} {
  error "registers without a scan twin: [join $refused {, }]"
}

write_db [stage_db 2_2_scan_replace]
