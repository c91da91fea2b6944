# repair on extracted wires of a routed database: setup, slew and capacitance,
# each round routed and extracted again, rounds that lose undone. hold is left
# to the stage that reads sign-off's extraction (flow/top_hold.tcl)
repair_routed_timing -extract_args [list -ext_model_file $platform/rcx_patterns.rules] -skip_hold
