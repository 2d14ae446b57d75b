name,figure,value
ssc_bank,bench_accesses_per_cycle,4
ssc_bank,bench_load_hit_max_cycles,6
ssc_bank,bench_peak_end_ns,2632.5
ssc_bank,bench_peak_start_ns,2232.5
ssc_bank,bench_region_max_cycles,4
ssc_bank,cell_area_um2,2631.59
ssc_bank,core_area_um2,10429.1
ssc_bank,die_area_um2,10655.1
ssc_bank,excepted_endpoints,0
ssc_bank,exceptions,1
ssc_bank,hold_slack_ns,0.011455
ssc_bank,period_ns,1.25
ssc_bank,power_mw,26.9973
ssc_bank,setup_slack_ns,0.120048
ssc_bank,synth_cells,14979
ssc_bank,timed_endpoints,18096
ssc_bank,wire_length_um,145807
ssc_top,bench_accesses_per_cycle,4
ssc_top,bench_load_hit_max_cycles,6
ssc_top,bench_peak_end_ns,2632.5
ssc_top,bench_peak_start_ns,2232.5
ssc_top,bench_region_max_cycles,4
ssc_top,cell_area_um2,4717.42
ssc_top,core_area_um2,75483.8
ssc_top,die_area_um2,76098
ssc_top,excepted_endpoints,1702
ssc_top,exceptions,19
ssc_top,hold_slack_ns,0.013845
ssc_top,max_delays_ns,3.75
ssc_top,period_ns,1.25
ssc_top,power_mw,127.967
ssc_top,setup_slack_ns,0.029362
ssc_top,synth_cells,22518
ssc_top,timed_endpoints,25067
ssc_top,wire_length_um,781271
