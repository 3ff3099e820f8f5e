name,figure,value
velella_tex,bench_cycles,5048
velella_tex,bench_decode_cycles_per_pass,2
velella_tex,bench_hit_latency_cycles,15
velella_tex,bench_hit_samples_per_cycle,1.0002
velella_tex,bench_stream_end_ns,4580.9
velella_tex,bench_stream_start_ns,219.523
velella_tex,cell_area_um2,14169.7
velella_tex,core_area_um2,33759.4
velella_tex,die_area_um2,34564.8
velella_tex,excepted_endpoints,0
velella_tex,exceptions,2
velella_tex,hit_samples_per_pass_cycle,2.0004
velella_tex,hold_slack_ns,0.003759
velella_tex,period_ns,0.909
velella_tex,power_mw,98.6864
velella_tex,setup_slack_ns,-0.085191
velella_tex,synth_cells,76869
velella_tex,timed_endpoints,62774
velella_tex,wire_length_um,1.01105e+06
