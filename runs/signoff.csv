name,figure,value
tasu_slice,bench_blend_lanes,2
tasu_slice,bench_blend_rate_pct,99.07
tasu_slice,bench_cycles,24489
tasu_slice,bench_frag_rate_pct,99.69
tasu_slice,bench_idle_end_ns,17484.8
tasu_slice,bench_idle_start_ns,16753.7
tasu_slice,bench_load_end_ns,14428.2
tasu_slice,bench_load_start_ns,1156.32
tasu_slice,cell_area_um2,4823.55
tasu_slice,core_area_um2,6523.94
tasu_slice,die_area_um2,6914.8
tasu_slice,excepted_endpoints,0
tasu_slice,exceptions,2
tasu_slice,hold_slack_ns,0.007277
tasu_slice,period_ns,0.714
tasu_slice,power_mw,9.27688
tasu_slice,setup_slack_ns,0.015019
tasu_slice,synth_cells,26419
tasu_slice,timed_endpoints,24780
tasu_slice,wire_length_um,197208
tasu_slice_1500,bench_blend_lanes,2
tasu_slice_1500,bench_blend_rate_pct,99.07
tasu_slice_1500,bench_cycles,24489
tasu_slice_1500,bench_frag_rate_pct,99.69
tasu_slice_1500,bench_idle_end_ns,16309.3
tasu_slice_1500,bench_idle_start_ns,15627.4
tasu_slice_1500,bench_load_end_ns,13458.2
tasu_slice_1500,bench_load_start_ns,1078.59
tasu_slice_1500,cell_area_um2,5002.84
tasu_slice_1500,core_area_um2,6523.94
tasu_slice_1500,die_area_um2,6914.8
tasu_slice_1500,excepted_endpoints,0
tasu_slice_1500,exceptions,2
tasu_slice_1500,hold_slack_ns,0.006256
tasu_slice_1500,period_ns,0.666
tasu_slice_1500,power_mw,10.0366
tasu_slice_1500,setup_slack_ns,0.012352
tasu_slice_1500,synth_cells,28504
tasu_slice_1500,timed_endpoints,24780
tasu_slice_1500,wire_length_um,200707
tasu_top,bench_blend_lanes,2
tasu_top,bench_blend_rate_pct,99.07
tasu_top,bench_cycles,24489
tasu_top,bench_frag_rate_pct,99.69
tasu_top,bench_idle_end_ns,17484.8
tasu_top,bench_idle_start_ns,16753.7
tasu_top,bench_load_end_ns,14428.2
tasu_top,bench_load_start_ns,1156.32
tasu_top,blend_rate_of_target_pct,99.07
tasu_top,cell_area_um2,3154.75
tasu_top,core_area_um2,106608
tasu_top,die_area_um2,109758
tasu_top,excepted_endpoints,0
tasu_top,exceptions,2
tasu_top,hold_slack_ns,0.001651
tasu_top,period_ns,0.714
tasu_top,power_mw,512.042
tasu_top,setup_slack_ns,0.03141
tasu_top,synth_cells,11078
tasu_top,timed_endpoints,57092
tasu_top,wire_length_um,364562
tasu_top_1500,bench_blend_lanes,2
tasu_top_1500,bench_blend_rate_pct,99.07
tasu_top_1500,bench_cycles,24489
tasu_top_1500,bench_frag_rate_pct,99.69
tasu_top_1500,bench_idle_end_ns,16309.3
tasu_top_1500,bench_idle_start_ns,15627.4
tasu_top_1500,bench_load_end_ns,13458.2
tasu_top_1500,bench_load_start_ns,1078.59
tasu_top_1500,blend_rate_of_target_pct,99.07
tasu_top_1500,cell_area_um2,3178.69
tasu_top_1500,core_area_um2,106608
tasu_top_1500,die_area_um2,109758
tasu_top_1500,excepted_endpoints,0
tasu_top_1500,exceptions,2
tasu_top_1500,hold_slack_ns,0.000782
tasu_top_1500,period_ns,0.666
tasu_top_1500,power_mw,549.67
tasu_top_1500,setup_slack_ns,0.015441
tasu_top_1500,synth_cells,11065
tasu_top_1500,timed_endpoints,57092
tasu_top_1500,wire_length_um,366452
tasu_top_eco1,bench_blend_lanes,2
tasu_top_eco1,bench_blend_rate_pct,99.07
tasu_top_eco1,bench_cycles,24489
tasu_top_eco1,bench_frag_rate_pct,99.69
tasu_top_eco1,bench_idle_end_ns,17484.8
tasu_top_eco1,bench_idle_start_ns,16753.7
tasu_top_eco1,bench_load_end_ns,14428.2
tasu_top_eco1,bench_load_start_ns,1156.32
tasu_top_eco1,blend_rate_of_target_pct,99.07
tasu_top_eco1,cell_area_um2,3154.75
tasu_top_eco1,core_area_um2,106608
tasu_top_eco1,die_area_um2,109758
tasu_top_eco1,excepted_endpoints,0
tasu_top_eco1,exceptions,2
tasu_top_eco1,hold_slack_ns,0.001651
tasu_top_eco1,period_ns,0.714
tasu_top_eco1,power_mw,512.042
tasu_top_eco1,setup_slack_ns,0.031411
tasu_top_eco1,synth_cells,11021
tasu_top_eco1,timed_endpoints,57092
tasu_top_eco1,wire_length_um,364624
