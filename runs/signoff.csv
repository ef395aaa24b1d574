name,figure,value
tieq,bench_cycles,24924
tieq,bench_latency_newest_ps,15000
tieq,bench_latency_ps,16000
tieq,bench_samples_per_kcycle,8000
tieq,bench_workload_end_ns,16720
tieq,bench_workload_start_ns,8495
tieq,cell_area_um2,10826.6
tieq,core_area_um2,34004
tieq,die_area_um2,35685.3
tieq,excepted_endpoints,352
tieq,exceptions,13
tieq,hold_slack_ns,-0.07304
tieq,max_delays_ns,5
tieq,period_ns,1
tieq,power_mw,68.6015
tieq,setup_slack_ns,-0.170036
tieq,synth_cells,69674
tieq,timed_endpoints,39160
tieq,wire_length_um,558776
