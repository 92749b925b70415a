name,figure,value
dpd,bench_latency_cycles,10
dpd,bench_passthrough_cycles,2
dpd,bench_sample_rate_msps,1125
dpd,bench_workload_from_ns,129199
dpd,bench_workload_to_ns,134532
dpd,cell_area_um2,7809.63
dpd,core_area_um2,18486.3
dpd,die_area_um2,19527.2
dpd,excepted_endpoints,352
dpd,exceptions,18
dpd,hold_slack_ns,0.006934
dpd,max_delays_ns,0.8888
dpd,period_ns,0.8888
dpd,power_mw,95.8129
dpd,setup_slack_ns,0.04799
dpd,synth_cells,41260
dpd,timed_endpoints,36438
dpd,wire_length_um,405668
