# ROUTED PARASITICS
# The technology LEF gives the cut layers no resistance, so extraction would count every via as a short. The cuts
# take the resistance that the platform's RC settings give for estimates, in ohms, and V9 that of V8, before the
# routed design is extracted.
proc extract_routed {spef} {
  global platform
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # The timer sees the extracted parasitics only once they are read back.
  write_spef $spef
  read_spef $spef
}
