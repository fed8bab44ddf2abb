name,figure,value
loughrea_brc,bench_cycles,4758
loughrea_brc,bench_grade_core_period_ps,727.273
loughrea_brc,bench_grade_marker_latency_spread_cycles,0
loughrea_brc,bench_grade_output_samples_per_cycle,4
loughrea_brc,bench_grade_window_from_ns,2868.18
loughrea_brc,bench_grade_window_to_ns,18868.2
loughrea_brc,bench_marker_latency_spread_cycles,0
loughrea_brc,bench_output_samples_per_cycle,4
loughrea_brc,cell_area_um2,10219.7
loughrea_brc,core_area_um2,20956
loughrea_brc,die_area_um2,22241.8
loughrea_brc,excepted_endpoints,660
loughrea_brc,exceptions,18
loughrea_brc,hold_slack_ns,0.006884
loughrea_brc,max_delays_ns,0.7273
loughrea_brc,period_ns,0.7273
loughrea_brc,power_mw,103.29
loughrea_brc,setup_slack_ns,0.015248
loughrea_brc,synth_cells,60392
loughrea_brc,timed_endpoints,46042
loughrea_brc,wire_length_um,267431
