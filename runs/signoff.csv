name,figure,value
dpd,bench_latency_cycles,10
dpd,bench_passthrough_cycles,2
dpd,bench_sample_rate_msps,1125
dpd,bench_workload_from_ns,129199
dpd,bench_workload_to_ns,134532
dpd,cell_area_um2,7905.74
dpd,core_area_um2,18681.1
dpd,die_area_um2,19744.8
dpd,die_aspect,2
dpd,excepted_endpoints,352
dpd,exceptions,18
dpd,hold_slack_ns,0.007949
dpd,max_delays_ns,0.8888
dpd,period_ns,0.8888
dpd,power_mw,96.0847
dpd,setup_slack_ns,0.034736
dpd,synth_cells,41260
dpd,timed_endpoints,36518
dpd,wire_length_um,419331
