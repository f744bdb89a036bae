set level $::env(LEVEL)
set build build/flow_$level
set platform $::env(FLOW_HOME)/platforms/asap7
set vts {L R SL}
set dont_use $::env(DONT_USE_CELLS)

source flow/$level/settings.tcl
set_thread_count 4
file mkdir $build/reports

# LIBRARIES
# Corner SS is the setup corner, FF the hold corner. The SRAM has a typical view only.
proc read_libraries {corner} {
  global platform vts level
  source $platform/liberty_suppressions.tcl
  set lib_dir $platform/lib/NLDM
  foreach vt $vts {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
  }
  if {$level eq "vsc_top"} {
    read_liberty $lib_dir/fakeram7_64x256.lib
    read_liberty build/flow_vsc_vault/vsc_vault_[string tolower $corner].lib
  }
}

proc read_lefs {} {
  global platform vts level
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "vsc_top"} {
    read_lef $platform/lef/fakeram7_64x256.lef
    read_lef build/flow_vsc_vault/vsc_vault.lef
  }
}

# PARASITICS
# Clock wires are estimated on M5, whose resistance is under half the platform's clock default.
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc read_constraints {mode} {
  global level
  read_sdc constraints/$level/$mode.sdc
}

proc stage_db {name} {
  global build
  return $build/$name.odb
}
