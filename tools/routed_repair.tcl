repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -hold_args $hold_options \
  -extract_args [list -ext_model_file $platform_dir/IHP_rcx_patterns.rules -exact]
