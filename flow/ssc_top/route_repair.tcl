# timing on global routes, judged before detailed routing
set report $::env(REPORTS_DIR)/5_grt_timing.rpt
report_clock_skew -digits 1 > $report
report_wns >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
