name,figure,value
tieq,bench_cycles,24924
tieq,bench_latency_newest_ps,15000
tieq,bench_latency_ps,16000
tieq,bench_samples_per_kcycle,8000
tieq,bench_workload_end_ns,16720
tieq,bench_workload_start_ns,8495
tieq,cell_area_um2,11060.3
tieq,core_area_um2,33878
tieq,die_area_um2,35556.2
tieq,excepted_endpoints,352
tieq,exceptions,13
tieq,hold_slack_ns,-0.077557
tieq,max_delays_ns,5
tieq,period_ns,1
tieq,power_mw,68.6779
tieq,setup_slack_ns,0.019053
tieq,synth_cells,69371
tieq,timed_endpoints,39160
tieq,wire_length_um,563969
