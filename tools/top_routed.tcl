# The layout tool's repair on routed wires extracts, mends slew, capacitance and timing, routes the
# touched nets again and undoes a round that leaves things worse. A tenth of the slew limit is kept
# in hand for the difference to sign-off's extraction.
repair_routed_timing -rounds 2 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 10]
