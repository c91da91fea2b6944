# repair on extracted wires of a routed database: setup, hold and slew, each
# round routed and extracted again, rounds that lose undone
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -hold_margin $routed_hold_margin
