name,figure,value
vdec_top_eco-b,bench_components_per_cycle,8
vdec_top_eco-b,bench_first_beat_latency_cycles,21
vdec_top_eco-b,bench_long_field_components_per_cycle,1
vdec_top_eco-b,cell_area_um2,5229.64
vdec_top_eco-b,core_area_um2,126180
vdec_top_eco-b,die_area_um2,128750
vdec_top_eco-b,excepted_endpoints,370
vdec_top_eco-b,exceptions,11
vdec_top_eco-b,hold_slack_ns,0.004601
vdec_top_eco-b,max_delays_ns,1
vdec_top_eco-b,period_ns,1.176
vdec_top_eco-b,power_mw,365.241
vdec_top_eco-b,setup_slack_ns,0.009643
vdec_top_eco-b,synth_cells,28257
vdec_top_eco-b,timed_endpoints,26053
vdec_top_eco-b,wire_length_um,829992
vdec_top_eco-base,bench_components_per_cycle,8
vdec_top_eco-base,bench_first_beat_latency_cycles,21
vdec_top_eco-base,bench_long_field_components_per_cycle,1
vdec_top_eco-base,cell_area_um2,5189.78
vdec_top_eco-base,core_area_um2,132825
vdec_top_eco-base,die_area_um2,135526
vdec_top_eco-base,excepted_endpoints,370
vdec_top_eco-base,exceptions,11
vdec_top_eco-base,hold_slack_ns,0.005689
vdec_top_eco-base,max_delays_ns,1
vdec_top_eco-base,period_ns,1.176
vdec_top_eco-base,power_mw,364.942
vdec_top_eco-base,setup_slack_ns,0.014657
vdec_top_eco-base,synth_cells,28257
vdec_top_eco-base,timed_endpoints,26053
vdec_top_eco-base,wire_length_um,848471
