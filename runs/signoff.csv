name,figure,value
bmt,bench_bursts,10
bmt,bench_guard_samples,16
bmt,bench_trigger_latency_max,9
bmt,bench_trigger_latency_min,9
bmt,bench_verdict_latency_max,201
bmt,bench_verdicts_on_time,10
bmt,cell_area_um2,1.02921e+06
bmt,core_area_um2,3.30619e+06
bmt,die_area_um2,3.36845e+06
bmt,excepted_endpoints,31452
bmt,exceptions,25
bmt,hold_slack_ns,0.083168
bmt,max_delays_ns,77.398
bmt,period_ns,8.51
bmt,power_mw,43.2476
bmt,setup_slack_ns,0.167053
bmt,synth_cells,62560
bmt,timed_endpoints,46748
bmt,trigger_latency_spread,0
bmt,verdicts_missed,0
bmt,wire_length_um,2.96157e+06
