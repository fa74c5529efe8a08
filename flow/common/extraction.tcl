# Extraction as the sign-off command does it: OpenRCX with the platform's rules. The technology LEF gives the
# cuts no resistance, so they take the platform's via values, in ohms.
proc extract_routed {spef} {
  global platform_dir
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
