# repair on extracted wires by the layout tool's own command, which routes
# and extracts again after each round
repair_routed_timing -setup_margin 0 -hold_margin 0 -extract_args [list -ext_model_file $::env(ECO_RCX_RULES)] \
  -route_args [list -droute_end_iter 64]
