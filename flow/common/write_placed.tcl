# placed views
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# placed timing at the slow corner, ideal clocks
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
