name,figure,value
dpd,bench_latency_cycles,10
dpd,bench_passthrough_cycles,2
dpd,bench_sample_rate_msps,1125
dpd,bench_workload_from_ns,129742
dpd,bench_workload_to_ns,131782
dpd,cell_area_um2,7955.53
dpd,core_area_um2,18681.1
dpd,die_area_um2,19744.8
dpd,die_aspect,2
dpd,excepted_endpoints,352
dpd,exceptions,18
dpd,hold_slack_ns,0.007599
dpd,max_delays_ns,0.8888
dpd,period_ns,0.8888
dpd,power_mw,123.256
dpd,setup_slack_ns,0.038362
dpd,synth_cells,41324
dpd,timed_endpoints,36518
dpd,wire_length_um,413728
dpd_compact,bench_latency_cycles,10
dpd_compact,bench_passthrough_cycles,2
dpd_compact,bench_sample_rate_msps,1125
dpd_compact,bench_workload_from_ns,129742
dpd_compact,bench_workload_to_ns,131782
dpd_compact,cell_area_um2,7955.55
dpd_compact,core_area_um2,16259.6
dpd_compact,die_area_um2,17253.4
dpd_compact,die_aspect,2
dpd_compact,excepted_endpoints,352
dpd_compact,exceptions,18
dpd_compact,hold_slack_ns,0.00736
dpd_compact,max_delays_ns,0.8888
dpd_compact,period_ns,0.8888
dpd_compact,power_mw,123.122
dpd_compact,setup_slack_ns,0.030559
dpd_compact,synth_cells,41541
dpd_compact,timed_endpoints,36518
dpd_compact,wire_length_um,421931
dpd_fast,bench_latency_cycles,10
dpd_fast,bench_passthrough_cycles,2
dpd_fast,bench_sample_rate_msps,1250
dpd_fast,bench_workload_from_ns,129722
dpd_fast,bench_workload_to_ns,131522
dpd_fast,cell_area_um2,7849.94
dpd_fast,core_area_um2,18681.1
dpd_fast,die_area_um2,19744.8
dpd_fast,die_aspect,2
dpd_fast,excepted_endpoints,352
dpd_fast,exceptions,18
dpd_fast,hold_slack_ns,0.008299
dpd_fast,max_delays_ns,0.8
dpd_fast,period_ns,0.8
dpd_fast,power_mw,131.804
dpd_fast,setup_slack_ns,0.021003
dpd_fast,synth_cells,41649
dpd_fast,timed_endpoints,36518
dpd_fast,wire_length_um,419514
dpd_final,bench_latency_cycles,10
dpd_final,bench_passthrough_cycles,2
dpd_final,bench_sample_rate_msps,1125
dpd_final,bench_workload_from_ns,129982
dpd_final,bench_workload_to_ns,132022
dpd_final,cell_area_um2,8319.22
dpd_final,cell_utilisation_pct,56.4071
dpd_final,core_area_um2,18681.1
dpd_final,die_area_um2,19744.8
dpd_final,die_aspect,2
dpd_final,excepted_endpoints,352
dpd_final,exceptions,18
dpd_final,hold_slack_ns,0.007473
dpd_final,max_delays_ns,0.8888
dpd_final,period_ns,0.8888
dpd_final,power_mw,124.37
dpd_final,setup_slack_ns,0.046211
dpd_final,synth_cells,43359
dpd_final,timed_endpoints,37484
dpd_final,wire_length_um,436286
dpd_lp,bench_latency_cycles,10
dpd_lp,bench_passthrough_cycles,2
dpd_lp,bench_sample_rate_msps,1125
dpd_lp,bench_workload_from_ns,129982
dpd_lp,bench_workload_to_ns,132022
dpd_lp,cell_area_um2,8239.25
dpd_lp,cell_utilisation_pct,55.8649
dpd_lp,core_area_um2,18681.1
dpd_lp,die_area_um2,19744.8
dpd_lp,die_aspect,2
dpd_lp,excepted_endpoints,352
dpd_lp,exceptions,18
dpd_lp,hold_slack_ns,0.007425
dpd_lp,max_delays_ns,0.8888
dpd_lp,period_ns,0.8888
dpd_lp,power_mw,90.1824
dpd_lp,setup_slack_ns,0.024581
dpd_lp,synth_cells,43550
dpd_lp,timed_endpoints,37508
dpd_lp,wire_length_um,415147
dpd_metal1,bench_latency_cycles,10
dpd_metal1,bench_passthrough_cycles,2
dpd_metal1,bench_sample_rate_msps,1125
dpd_metal1,bench_workload_from_ns,129742
dpd_metal1,bench_workload_to_ns,131782
dpd_metal1,cell_area_um2,7955.53
dpd_metal1,core_area_um2,18681.1
dpd_metal1,die_area_um2,19744.8
dpd_metal1,die_aspect,2
dpd_metal1,excepted_endpoints,352
dpd_metal1,exceptions,18
dpd_metal1,hold_slack_ns,0.007599
dpd_metal1,max_delays_ns,0.8888
dpd_metal1,period_ns,0.8888
dpd_metal1,power_mw,123.256
dpd_metal1,setup_slack_ns,0.038358
dpd_metal1,synth_cells,41541
dpd_metal1,timed_endpoints,36518
dpd_metal1,wire_length_um,413796
dpd_parity,bench_latency_cycles,10
dpd_parity,bench_passthrough_cycles,2
dpd_parity,bench_sample_rate_msps,1125
dpd_parity,bench_workload_from_ns,129982
dpd_parity,bench_workload_to_ns,132022
dpd_parity,cell_area_um2,8269.41
dpd_parity,cell_utilisation_pct,58.4476
dpd_parity,core_area_um2,18681.1
dpd_parity,die_area_um2,19744.8
dpd_parity,die_aspect,2
dpd_parity,excepted_endpoints,356
dpd_parity,exceptions,18
dpd_parity,hold_slack_ns,0.006555
dpd_parity,max_delays_ns,0.8888
dpd_parity,period_ns,0.8888
dpd_parity,setup_slack_ns,0.035495
dpd_parity,synth_cells,44426
dpd_parity,timed_endpoints,38208
dpd_parity,wire_length_um,474186
