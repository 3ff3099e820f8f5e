name,figure,value
velella_tex,bench_cycles,5048
velella_tex,bench_decode_cycles_per_pass,2
velella_tex,bench_hit_latency_cycles,15
velella_tex,bench_hit_samples_per_cycle,1.0002
velella_tex,bench_stream_end_ns,4580.9
velella_tex,bench_stream_start_ns,219.523
velella_tex,cell_area_um2,13837.5
velella_tex,core_area_um2,33759.4
velella_tex,die_area_um2,34564.8
velella_tex,excepted_endpoints,0
velella_tex,exceptions,2
velella_tex,hit_samples_per_pass_cycle,2.0004
velella_tex,hold_slack_ns,0.006765
velella_tex,period_ns,0.909
velella_tex,power_mw,92.8383
velella_tex,setup_slack_ns,0.011071
velella_tex,synth_cells,76842
velella_tex,timed_endpoints,62842
velella_tex,wire_length_um,710896
velella_tex_b,bench_cycles,5048
velella_tex_b,bench_decode_cycles_per_pass,2
velella_tex_b,bench_hit_latency_cycles,15
velella_tex_b,bench_hit_samples_per_cycle,1.0002
velella_tex_b,bench_stream_end_ns,4580.9
velella_tex_b,bench_stream_start_ns,219.523
velella_tex_b,cell_area_um2,11694.4
velella_tex_b,core_area_um2,30789.1
velella_tex_b,die_area_um2,31558.4
velella_tex_b,excepted_endpoints,0
velella_tex_b,exceptions,1
velella_tex_b,hit_samples_per_pass_cycle,2.0004
velella_tex_b,hold_slack_ns,0.006774
velella_tex_b,period_ns,0.909
velella_tex_b,power_mw,90.397
velella_tex_b,setup_slack_ns,0.005116
velella_tex_b,synth_cells,68051
velella_tex_b,timed_endpoints,75365
velella_tex_b,wire_length_um,635062
velella_tex_eco,bench_cycles,5048
velella_tex_eco,bench_decode_cycles_per_pass,2
velella_tex_eco,bench_hit_latency_cycles,15
velella_tex_eco,bench_hit_samples_per_cycle,1.0002
velella_tex_eco,bench_stream_end_ns,4580.9
velella_tex_eco,bench_stream_start_ns,219.523
velella_tex_eco,cell_area_um2,13848.7
velella_tex_eco,core_area_um2,33759.4
velella_tex_eco,die_area_um2,34564.8
velella_tex_eco,excepted_endpoints,0
velella_tex_eco,exceptions,1
velella_tex_eco,hit_samples_per_pass_cycle,2.0004
velella_tex_eco,hold_slack_ns,0.005963
velella_tex_eco,period_ns,0.909
velella_tex_eco,power_mw,93.4832
velella_tex_eco,setup_slack_ns,0.010825
velella_tex_eco,synth_cells,76844
velella_tex_eco,timed_endpoints,78410
velella_tex_eco,wire_length_um,711111
