source flow/common.tcl
source flow/extract.tcl

# FOLDERS
# A second build of both levels keeps its databases and the vault's views in folders of its own, which FLOW_DIR and
# VAULT_DIR name. common.tcl reads the vault's views from build/flow_vsc_vault, so read_libraries is replaced here
# to read them from VAULT_DIR.
if {[info exists ::env(FLOW_DIR)]} {
  set build $::env(FLOW_DIR)
}
set vault_dir build/flow_vsc_vault
if {[info exists ::env(VAULT_DIR)]} {
  set vault_dir $::env(VAULT_DIR)
}

proc read_libraries {corner} {
  global platform vts level vault_dir
  source $platform/liberty_suppressions.tcl
  set lib_dir $platform/lib/NLDM
  foreach vt $vts {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
  }
  if {$level eq "vsc_top"} {
    read_liberty $lib_dir/fakeram7_64x256.lib
    read_liberty $vault_dir/vsc_vault_[string tolower $corner].lib
  }
}

# DATABASE
# One corner a session, so each view carries only its own corner's delays.
set corner $::env(CORNER)
set lower [string tolower $corner]
set out $build/handoff
set models $build/handoff_models
file mkdir $out $models

read_db [stage_db 6_final]
read_libraries $corner
