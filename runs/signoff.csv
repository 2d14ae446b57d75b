name,figure,value
ssc_bank,bench_accesses_per_cycle,4
ssc_bank,bench_fill_overlap_cycles,28
ssc_bank,bench_load_hit_max_cycles,6
ssc_bank,bench_peak_end_ns,2006.25
ssc_bank,bench_peak_start_ns,1606.25
ssc_bank,bench_region_max_cycles,4
ssc_bank,bench_saturation_event_backlog_min,7
ssc_bank,bench_saturation_holes,0
ssc_bank,bench_saturation_idle_faulting_store,0
ssc_bank,bench_saturation_idle_flush_reset,202
ssc_bank,bench_saturation_idle_head_other_bank,163
ssc_bank,bench_saturation_idle_miss,1271
ssc_bank,bench_saturation_idle_no_request,212
ssc_bank,bench_saturation_idle_overflow,6
ssc_bank,bench_saturation_idle_ready_loop,1
ssc_bank,bench_saturation_idle_region_end,0
ssc_bank,bench_saturation_idle_unlisted,0
ssc_bank,bench_saturation_idle_write_buffer,1126
ssc_bank,bench_saturation_model_branches_max,16
ssc_bank,bench_saturation_model_forks,15
ssc_bank,bench_second_misses,57
ssc_bank,cell_area_um2,2797.93
ssc_bank,core_area_um2,10429.1
ssc_bank,die_area_um2,10655.1
ssc_bank,excepted_endpoints,0
ssc_bank,exceptions,1
ssc_bank,hold_slack_ns,0.004537
ssc_bank,period_ns,1.25
ssc_bank,power_mw,26.9581
ssc_bank,setup_slack_ns,0.120491
ssc_bank,synth_cells,15915
ssc_bank,timed_endpoints,19476
ssc_bank,wire_length_um,152984
ssc_bank_900,bench_accesses_per_cycle,4
ssc_bank_900,bench_fill_overlap_cycles,28
ssc_bank_900,bench_load_hit_max_cycles,6
ssc_bank_900,bench_peak_end_ns,2006.25
ssc_bank_900,bench_peak_start_ns,1606.25
ssc_bank_900,bench_region_max_cycles,4
ssc_bank_900,bench_saturation_event_backlog_min,7
ssc_bank_900,bench_saturation_holes,0
ssc_bank_900,bench_saturation_idle_faulting_store,0
ssc_bank_900,bench_saturation_idle_flush_reset,202
ssc_bank_900,bench_saturation_idle_head_other_bank,163
ssc_bank_900,bench_saturation_idle_miss,1271
ssc_bank_900,bench_saturation_idle_no_request,212
ssc_bank_900,bench_saturation_idle_overflow,6
ssc_bank_900,bench_saturation_idle_ready_loop,1
ssc_bank_900,bench_saturation_idle_region_end,0
ssc_bank_900,bench_saturation_idle_unlisted,0
ssc_bank_900,bench_saturation_idle_write_buffer,1126
ssc_bank_900,bench_saturation_model_branches_max,16
ssc_bank_900,bench_saturation_model_forks,15
ssc_bank_900,bench_second_misses,57
ssc_bank_900,cell_area_um2,2797.93
ssc_bank_900,core_area_um2,10429.1
ssc_bank_900,die_area_um2,10655.1
ssc_bank_900,excepted_endpoints,0
ssc_bank_900,exceptions,1
ssc_bank_900,hold_slack_ns,0.004537
ssc_bank_900,period_ns,1.25
ssc_bank_900,power_mw,26.9581
ssc_bank_900,setup_slack_ns,0.064865
ssc_bank_900,synth_cells,15915
ssc_bank_900,timed_endpoints,31009
ssc_bank_900,wire_length_um,152984
ssc_top,bench_accesses_per_cycle,4
ssc_top,bench_fill_overlap_cycles,28
ssc_top,bench_load_hit_max_cycles,6
ssc_top,bench_peak_end_ns,2006.25
ssc_top,bench_peak_start_ns,1606.25
ssc_top,bench_region_max_cycles,4
ssc_top,bench_saturation_event_backlog_min,7
ssc_top,bench_saturation_holes,0
ssc_top,bench_saturation_idle_faulting_store,0
ssc_top,bench_saturation_idle_flush_reset,202
ssc_top,bench_saturation_idle_head_other_bank,163
ssc_top,bench_saturation_idle_miss,1271
ssc_top,bench_saturation_idle_no_request,212
ssc_top,bench_saturation_idle_overflow,6
ssc_top,bench_saturation_idle_ready_loop,1
ssc_top,bench_saturation_idle_region_end,0
ssc_top,bench_saturation_idle_unlisted,0
ssc_top,bench_saturation_idle_write_buffer,1126
ssc_top,bench_saturation_model_branches_max,16
ssc_top,bench_saturation_model_forks,15
ssc_top,bench_second_misses,57
ssc_top,cell_area_um2,4453.4
ssc_top,core_area_um2,75483.8
ssc_top,die_area_um2,76098
ssc_top,excepted_endpoints,1714
ssc_top,exceptions,21
ssc_top,hold_slack_ns,0.013594
ssc_top,max_delays_ns,5.25
ssc_top,period_ns,1.25
ssc_top,power_mw,127.667
ssc_top,setup_slack_ns,0.157523
ssc_top,synth_cells,22482
ssc_top,timed_endpoints,25107
ssc_top,wire_length_um,766574
ssc_top_900,bench_accesses_per_cycle,4
ssc_top_900,bench_fill_overlap_cycles,28
ssc_top_900,bench_load_hit_max_cycles,6
ssc_top_900,bench_peak_end_ns,2006.25
ssc_top_900,bench_peak_start_ns,1606.25
ssc_top_900,bench_region_max_cycles,4
ssc_top_900,bench_saturation_event_backlog_min,7
ssc_top_900,bench_saturation_holes,0
ssc_top_900,bench_saturation_idle_faulting_store,0
ssc_top_900,bench_saturation_idle_flush_reset,202
ssc_top_900,bench_saturation_idle_head_other_bank,163
ssc_top_900,bench_saturation_idle_miss,1271
ssc_top_900,bench_saturation_idle_no_request,212
ssc_top_900,bench_saturation_idle_overflow,6
ssc_top_900,bench_saturation_idle_ready_loop,1
ssc_top_900,bench_saturation_idle_region_end,0
ssc_top_900,bench_saturation_idle_unlisted,0
ssc_top_900,bench_saturation_idle_write_buffer,1126
ssc_top_900,bench_saturation_model_branches_max,16
ssc_top_900,bench_saturation_model_forks,15
ssc_top_900,bench_second_misses,57
ssc_top_900,cell_area_um2,4453.4
ssc_top_900,core_area_um2,75483.8
ssc_top_900,die_area_um2,76098
ssc_top_900,excepted_endpoints,3112
ssc_top_900,exceptions,21
ssc_top_900,hold_slack_ns,0.013594
ssc_top_900,max_delays_ns,6.361
ssc_top_900,period_ns,1.25
ssc_top_900,power_mw,127.667
ssc_top_900,setup_slack_ns,0.041778
ssc_top_900,synth_cells,22482
ssc_top_900,timed_endpoints,39730
ssc_top_900,wire_length_um,766574
