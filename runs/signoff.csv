name,figure,value
vdec_slice-b,bench_components_per_cycle,8
vdec_slice-b,bench_first_beat_latency_cycles,21
vdec_slice-b,bench_long_field_components_per_cycle,1
vdec_slice-b,cell_area_um2,2856.46
vdec_slice-b,core_area_um2,11269.5
vdec_slice-b,die_area_um2,11732.8
vdec_slice-b,excepted_endpoints,0
vdec_slice-b,exceptions,4
vdec_slice-b,hold_slack_ns,0.008071
vdec_slice-b,period_ns,1.176
vdec_slice-b,power_mw,44.1176
vdec_slice-b,setup_slack_ns,0.054774
vdec_slice-b,synth_cells,19255
vdec_slice-b,timed_endpoints,12212
vdec_slice-b,wire_length_um,166320
vdec_slice-base,bench_components_per_cycle,8
vdec_slice-base,bench_first_beat_latency_cycles,21
vdec_slice-base,bench_long_field_components_per_cycle,1
vdec_slice-base,cell_area_um2,2843.74
vdec_slice-base,core_area_um2,11933.1
vdec_slice-base,die_area_um2,12410
vdec_slice-base,excepted_endpoints,0
vdec_slice-base,exceptions,4
vdec_slice-base,hold_slack_ns,0.007213
vdec_slice-base,period_ns,1.176
vdec_slice-base,power_mw,44.0582
vdec_slice-base,setup_slack_ns,0.01328
vdec_slice-base,synth_cells,19255
vdec_slice-base,timed_endpoints,12212
vdec_slice-base,wire_length_um,146630
vdec_top-b,bench_components_per_cycle,8
vdec_top-b,bench_first_beat_latency_cycles,21
vdec_top-b,bench_long_field_components_per_cycle,1
vdec_top-b,cell_area_um2,5273.64
vdec_top-b,core_area_um2,126180
vdec_top-b,die_area_um2,128750
vdec_top-b,excepted_endpoints,370
vdec_top-b,exceptions,11
vdec_top-b,hold_slack_ns,0.005002
vdec_top-b,max_delays_ns,1
vdec_top-b,period_ns,1.176
vdec_top-b,power_mw,363.616
vdec_top-b,setup_slack_ns,0.01158
vdec_top-b,synth_cells,27886
vdec_top-b,timed_endpoints,26089
vdec_top-b,wire_length_um,828917
vdec_top-base,bench_components_per_cycle,8
vdec_top-base,bench_first_beat_latency_cycles,21
vdec_top-base,bench_long_field_components_per_cycle,1
vdec_top-base,cell_area_um2,5209.73
vdec_top-base,core_area_um2,132825
vdec_top-base,die_area_um2,135526
vdec_top-base,excepted_endpoints,370
vdec_top-base,exceptions,11
vdec_top-base,hold_slack_ns,0.004276
vdec_top-base,max_delays_ns,1
vdec_top-base,period_ns,1.176
vdec_top-base,power_mw,362.95
vdec_top-base,setup_slack_ns,0.008259
vdec_top-base,synth_cells,27886
vdec_top-base,timed_endpoints,26089
vdec_top-base,wire_length_um,847095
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
