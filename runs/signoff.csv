name,figure,value
loughrea_brc,bench_cycles,4758
loughrea_brc,bench_marker_latency_spread_cycles,0
loughrea_brc,bench_output_samples_per_cycle,4
loughrea_brc,cell_area_um2,9750.48
loughrea_brc,core_area_um2,20956
loughrea_brc,die_area_um2,22241.8
loughrea_brc,excepted_endpoints,658
loughrea_brc,exceptions,18
loughrea_brc,hold_slack_ns,0.007989
loughrea_brc,max_delays_ns,0.8
loughrea_brc,period_ns,0.8
loughrea_brc,power_mw,119.172
loughrea_brc,setup_slack_ns,0.018075
loughrea_brc,synth_cells,55576
loughrea_brc,timed_endpoints,46006
loughrea_brc,wire_length_um,255688
loughrea_brc_out_clip,bench_cycles,4758
loughrea_brc_out_clip,bench_marker_latency_spread_cycles,0
loughrea_brc_out_clip,bench_output_samples_per_cycle,4
loughrea_brc_out_clip,cell_area_um2,9756.37
loughrea_brc_out_clip,core_area_um2,20956
loughrea_brc_out_clip,die_area_um2,22241.8
loughrea_brc_out_clip,excepted_endpoints,660
loughrea_brc_out_clip,exceptions,18
loughrea_brc_out_clip,hold_slack_ns,0.007989
loughrea_brc_out_clip,max_delays_ns,0.8
loughrea_brc_out_clip,period_ns,0.8
loughrea_brc_out_clip,power_mw,119.188
loughrea_brc_out_clip,setup_slack_ns,0.018075
loughrea_brc_out_clip,synth_cells,55598
loughrea_brc_out_clip,timed_endpoints,46014
loughrea_brc_out_clip,wire_length_um,256242
