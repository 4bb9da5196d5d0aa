# Stand-in for the correlated timing: one extraction read into both corners
proc eco_extract_corners {build_dir stage platform_dir} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.slow.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$stage.slow.spef
  }
}
proc eco_signoff_settings {} {}
