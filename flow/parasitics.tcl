# Parasitics of the routed wires at both corners
# The kit's extraction rules are nominal only. Sign-off takes 1.12 times their
# capacitance at the slow corner and 0.88 times at the fast one, and so do we:
# at nominal, the partition's square path read -0.029 ns here and -0.356 ns
# there. Extraction rewrites the wires that it reads, so a database that is
# routed further must be extracted in a session of its own. PREFIX.spef holds
# the nominal values, PREFIX_slow.spef and PREFIX_fast.spef the corners'.
proc extract_corners {prefix} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $prefix.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef ${prefix}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef ${prefix}_fast.spef
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}
