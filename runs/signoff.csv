name,figure,value
bmt,bench_bursts,10
bmt,bench_guard_samples,16
bmt,bench_trigger_latency_max,9
bmt,bench_trigger_latency_min,9
bmt,bench_verdict_latency_max,253
bmt,bench_verdicts_on_time,10
bmt,cell_area_um2,1.04787e+06
bmt,core_area_um2,3.30619e+06
bmt,die_area_um2,3.36845e+06
bmt,excepted_endpoints,32008
bmt,exceptions,24
bmt,hold_slack_ns,0.082198
bmt,max_delays_ns,141.52
bmt,period_ns,8.51
bmt,power_mw,43.6942
bmt,setup_slack_ns,0.402266
bmt,synth_cells,62865
bmt,timed_endpoints,54164
bmt,trigger_latency_spread,0
bmt,verdicts_missed,0
bmt,wire_length_um,3.28663e+06
bmt_117,bench_bursts,10
bmt_117,bench_guard_samples,16
bmt_117,bench_trigger_latency_max,9
bmt_117,bench_trigger_latency_min,9
bmt_117,bench_verdict_latency_max,253
bmt_117,bench_verdicts_on_time,10
bmt_117,bench_weak_burst_evm,274
bmt_117,bench_weak_burst_verdict,1
bmt_117,cell_area_um2,1.05451e+06
bmt_117,core_area_um2,3.30619e+06
bmt_117,die_area_um2,3.36845e+06
bmt_117,excepted_endpoints,30782
bmt_117,exceptions,24
bmt_117,hold_slack_ns,0.092708
bmt_117,max_delays_ns,141.584
bmt_117,period_ns,8.51
bmt_117,power_mw,44.5187
bmt_117,setup_slack_ns,0.299734
bmt_117,synth_cells,63504
bmt_117,timed_endpoints,53815
bmt_117,trigger_latency_spread,0
bmt_117,verdicts_missed,0
bmt_117,wire_length_um,3.24749e+06
bmt_125,bench_bursts,10
bmt_125,bench_guard_samples,16
bmt_125,bench_trigger_latency_max,9
bmt_125,bench_trigger_latency_min,9
bmt_125,bench_verdict_latency_max,189
bmt_125,bench_verdicts_on_time,10
bmt_125,bench_weak_burst_evm,274
bmt_125,bench_weak_burst_verdict,1
bmt_125,cell_area_um2,1.07395e+06
bmt_125,core_area_um2,3.30619e+06
bmt_125,die_area_release_1_1,3.36845e+06
bmt_125,die_area_um2,3.36845e+06
bmt_125,excepted_endpoints,30782
bmt_125,exceptions,24
bmt_125,hold_slack_ns,0.082493
bmt_125,max_delays_ns,140.426
bmt_125,period_ns,8
bmt_125,power_mw,46.9916
bmt_125,setup_slack_ns,0.19956
bmt_125,synth_cells,63504
bmt_125,timed_endpoints,53815
bmt_125,trigger_latency_spread,0
bmt_125,verdicts_missed,0
bmt_125,wire_length_um,3.27633e+06
bmt_eco,bench_bursts,10
bmt_eco,bench_guard_samples,16
bmt_eco,bench_trigger_latency_max,9
bmt_eco,bench_trigger_latency_min,9
bmt_eco,bench_verdict_latency_max,253
bmt_eco,bench_verdicts_on_time,10
bmt_eco,bench_weak_burst_evm,274
bmt_eco,bench_weak_burst_verdict,1
bmt_eco,cell_area_um2,1.04926e+06
bmt_eco,core_area_um2,3.30619e+06
bmt_eco,die_area_um2,3.36845e+06
bmt_eco,excepted_endpoints,32008
bmt_eco,exceptions,24
bmt_eco,hold_slack_ns,0.082206
bmt_eco,max_delays_ns,141.522
bmt_eco,period_ns,8.51
bmt_eco,power_mw,43.706
bmt_eco,setup_slack_ns,0.36489
bmt_eco,synth_cells,63211
bmt_eco,timed_endpoints,54164
bmt_eco,trigger_latency_spread,0
bmt_eco,verdicts_missed,0
bmt_eco,wire_length_um,3.29998e+06
