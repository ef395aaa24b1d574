name,figure,value
tieq,bench_cycles,24924
tieq,bench_latency_newest_ps,15000
tieq,bench_latency_ps,16000
tieq,bench_samples_per_kcycle,8000
tieq,bench_workload_end_ns,16720
tieq,bench_workload_start_ns,8495
tieq,cell_area_um2,10461.6
tieq,core_area_um2,33199.8
tieq,die_area_um2,34861.3
tieq,excepted_endpoints,360
tieq,exceptions,13
tieq,hold_slack_ns,0.005065
tieq,max_delays_ns,5
tieq,period_ns,1
tieq,power_mw,69.8809
tieq,setup_slack_ns,0.032847
tieq,synth_cells,66302
tieq,timed_endpoints,39060
tieq,wire_length_um,545998
