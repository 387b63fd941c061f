# setup and hold repair on the extracted layout, routed again where it changes
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
