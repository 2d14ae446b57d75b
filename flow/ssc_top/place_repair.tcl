# timing as placed, before repair
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing_unrepaired.rpt
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report

# setup repair
# The top's long paths are wires across the strip, which the flow would first repair after the clock tree.
# Pins are not swapped, so that the logic stays as synthesized for the equivalence check.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_pin_swap
detailed_placement
check_placement

source $::env(COMMON_FLOW_DIR)/write_placed.tcl
