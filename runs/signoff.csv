name,figure,value
loughrea_brc,bench_cycles,4758
loughrea_brc,bench_grade_core_period_ps,727.273
loughrea_brc,bench_grade_delay_core_period_ps,727.273
loughrea_brc,bench_grade_delay_marker_latency_spread_cycles,0
loughrea_brc,bench_grade_delay_output_samples_per_cycle,4
loughrea_brc,bench_grade_delay_window_from_ns,1138.54
loughrea_brc,bench_grade_delay_window_to_ns,17138.5
loughrea_brc,bench_grade_marker_latency_spread_cycles,0
loughrea_brc,bench_grade_output_samples_per_cycle,4
loughrea_brc,bench_grade_window_from_ns,20518.2
loughrea_brc,bench_grade_window_to_ns,36518.2
loughrea_brc,bench_marker_latency_spread_cycles,0
loughrea_brc,bench_output_samples_per_cycle,4
loughrea_brc,cell_area_um2,10310.9
loughrea_brc,core_area_um2,20956
loughrea_brc,die_area_um2,22241.8
loughrea_brc,excepted_endpoints,660
loughrea_brc,exceptions,18
loughrea_brc,hold_slack_ns,0.007841
loughrea_brc,max_delays_ns,0.7273
loughrea_brc,period_ns,0.7273
loughrea_brc,power_mw,110.134
loughrea_brc,setup_slack_ns,0.012633
loughrea_brc,synth_cells,60970
loughrea_brc,timed_endpoints,47022
loughrea_brc,wire_length_um,267353
loughrea_brc_d128,bench_cycles,4758
loughrea_brc_d128,bench_grade_core_period_ps,727.273
loughrea_brc_d128,bench_grade_deep_core_period_ps,727.273
loughrea_brc_d128,bench_grade_deep_marker_latency_spread_cycles,0
loughrea_brc_d128,bench_grade_deep_output_samples_per_cycle,4
loughrea_brc_d128,bench_grade_deep_window_from_ns,10958.1
loughrea_brc_d128,bench_grade_deep_window_to_ns,12558.1
loughrea_brc_d128,bench_grade_delay_core_period_ps,727.273
loughrea_brc_d128,bench_grade_delay_marker_latency_spread_cycles,0
loughrea_brc_d128,bench_grade_delay_output_samples_per_cycle,4
loughrea_brc_d128,bench_grade_delay_window_from_ns,1138.54
loughrea_brc_d128,bench_grade_delay_window_to_ns,17138.5
loughrea_brc_d128,bench_grade_marker_latency_spread_cycles,0
loughrea_brc_d128,bench_grade_output_samples_per_cycle,4
loughrea_brc_d128,bench_grade_window_from_ns,20518.2
loughrea_brc_d128,bench_grade_window_to_ns,36518.2
loughrea_brc_d128,bench_marker_latency_spread_cycles,0
loughrea_brc_d128,bench_output_samples_per_cycle,4
loughrea_brc_d128,bench_resets_deep_marker_latency_spread_cycles,0
loughrea_brc_d128,cell_area_um2,10401.2
loughrea_brc_d128,core_area_um2,20956
loughrea_brc_d128,die_area_um2,22241.8
loughrea_brc_d128,excepted_endpoints,664
loughrea_brc_d128,exceptions,18
loughrea_brc_d128,hold_slack_ns,0.008082
loughrea_brc_d128,max_delays_ns,0.7273
loughrea_brc_d128,period_ns,0.7273
loughrea_brc_d128,power_mw,110.256
loughrea_brc_d128,setup_slack_ns,0.015896
loughrea_brc_d128,synth_cells,60867
loughrea_brc_d128,timed_endpoints,47350
loughrea_brc_d128,wire_length_um,274583
loughrea_brc_write_hold,bench_cycles,4758
loughrea_brc_write_hold,bench_grade_core_period_ps,727.273
loughrea_brc_write_hold,bench_grade_delay_core_period_ps,727.273
loughrea_brc_write_hold,bench_grade_delay_marker_latency_spread_cycles,0
loughrea_brc_write_hold,bench_grade_delay_output_samples_per_cycle,4
loughrea_brc_write_hold,bench_grade_delay_window_from_ns,1138.54
loughrea_brc_write_hold,bench_grade_delay_window_to_ns,17138.5
loughrea_brc_write_hold,bench_grade_marker_latency_spread_cycles,0
loughrea_brc_write_hold,bench_grade_output_samples_per_cycle,4
loughrea_brc_write_hold,bench_grade_window_from_ns,20518.2
loughrea_brc_write_hold,bench_grade_window_to_ns,36518.2
loughrea_brc_write_hold,bench_marker_latency_spread_cycles,0
loughrea_brc_write_hold,bench_output_samples_per_cycle,4
loughrea_brc_write_hold,cell_area_um2,10219.7
loughrea_brc_write_hold,core_area_um2,20956
loughrea_brc_write_hold,die_area_um2,22241.8
loughrea_brc_write_hold,excepted_endpoints,660
loughrea_brc_write_hold,exceptions,18
loughrea_brc_write_hold,hold_slack_ns,0.006884
loughrea_brc_write_hold,max_delays_ns,0.7273
loughrea_brc_write_hold,period_ns,0.7273
loughrea_brc_write_hold,power_mw,110.784
loughrea_brc_write_hold,setup_slack_ns,0.015248
loughrea_brc_write_hold,synth_cells,60425
loughrea_brc_write_hold,timed_endpoints,46046
loughrea_brc_write_hold,wire_length_um,267756
