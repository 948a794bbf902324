name,figure,value
ddr5_einj,bench_commands_per_cycle,2
ddr5_einj,bench_idle_end_ns,2258.7
ddr5_einj,bench_idle_start_ns,1592.3
ddr5_einj,bench_workload_end_ns,1177.7
ddr5_einj,bench_workload_start_ns,768.8
ddr5_einj,bench_write_gbps,288.03
ddr5_einj,cell_area_um2,10926.7
ddr5_einj,core_area_um2,26630.7
ddr5_einj,die_area_um2,28089.8
ddr5_einj,die_aspect_ratio,1.49901
ddr5_einj,excepted_endpoints,226
ddr5_einj,exceptions,12
ddr5_einj,hold_slack_ns,0.004041
ddr5_einj,max_delays_ns,7.611
ddr5_einj,period_ns,1.111
ddr5_einj,power_mw,52.0846
ddr5_einj,setup_slack_ns,0.006727
ddr5_einj,synth_cells,58309
ddr5_einj,timed_endpoints,54357
ddr5_einj,wire_length_um,486637
ddr5_einj-eco1,bench_commands_per_cycle,2
ddr5_einj-eco1,bench_idle_end_ns,2258.7
ddr5_einj-eco1,bench_idle_start_ns,1592.3
ddr5_einj-eco1,bench_workload_end_ns,1177.7
ddr5_einj-eco1,bench_workload_start_ns,768.8
ddr5_einj-eco1,bench_write_gbps,288.03
ddr5_einj-eco1,cell_area_um2,10927
ddr5_einj-eco1,core_area_um2,26630.7
ddr5_einj-eco1,die_area_um2,28089.8
ddr5_einj-eco1,die_aspect_ratio,1.49901
ddr5_einj-eco1,excepted_endpoints,226
ddr5_einj-eco1,exceptions,12
ddr5_einj-eco1,hold_slack_ns,0.004041
ddr5_einj-eco1,max_delays_ns,7.611
ddr5_einj-eco1,period_ns,1.111
ddr5_einj-eco1,power_mw,52.0866
ddr5_einj-eco1,setup_slack_ns,0.006727
ddr5_einj-eco1,synth_cells,58309
ddr5_einj-eco1,timed_endpoints,54357
ddr5_einj-eco1,wire_length_um,486639
ddr5_einj-eco2,bench_commands_per_cycle,2
ddr5_einj-eco2,bench_idle_end_ns,2258.7
ddr5_einj-eco2,bench_idle_start_ns,1592.3
ddr5_einj-eco2,bench_workload_end_ns,1177.7
ddr5_einj-eco2,bench_workload_start_ns,768.8
ddr5_einj-eco2,bench_write_gbps,288.03
ddr5_einj-eco2,cell_area_um2,10927
ddr5_einj-eco2,core_area_um2,26630.7
ddr5_einj-eco2,die_area_um2,28089.8
ddr5_einj-eco2,die_aspect_ratio,1.49901
ddr5_einj-eco2,excepted_endpoints,226
ddr5_einj-eco2,exceptions,12
ddr5_einj-eco2,hold_slack_ns,0.004038
ddr5_einj-eco2,max_delays_ns,7.611
ddr5_einj-eco2,period_ns,1.111
ddr5_einj-eco2,power_mw,89.2244
ddr5_einj-eco2,setup_slack_ns,0.006799
ddr5_einj-eco2,synth_cells,58309
ddr5_einj-eco2,timed_endpoints,54357
ddr5_einj-eco2,wire_length_um,486671
ddr5_einj-v2,bench_commands_per_cycle,2
ddr5_einj-v2,bench_idle_end_ns,2258.7
ddr5_einj-v2,bench_idle_start_ns,1592.3
ddr5_einj-v2,bench_workload_end_ns,1177.7
ddr5_einj-v2,bench_workload_start_ns,768.8
ddr5_einj-v2,bench_write_gbps,288.03
ddr5_einj-v2,cell_area_um2,10409.7
ddr5_einj-v2,core_area_um2,26630.7
ddr5_einj-v2,die_area_um2,28089.8
ddr5_einj-v2,die_aspect_ratio,1.49901
ddr5_einj-v2,excepted_endpoints,226
ddr5_einj-v2,exceptions,12
ddr5_einj-v2,hold_slack_ns,0.005003
ddr5_einj-v2,max_delays_ns,7.611
ddr5_einj-v2,period_ns,1.111
ddr5_einj-v2,power_mw,82.7228
ddr5_einj-v2,setup_slack_ns,0.011345
ddr5_einj-v2,standard_cell_power_mw,30.2214
ddr5_einj-v2,synth_cells,58309
ddr5_einj-v2,timed_endpoints,54357
ddr5_einj-v2,wire_length_um,489851
ddr5_einj-v2.1,bench_commands_per_cycle,2
ddr5_einj-v2.1,bench_idle_end_ns,2258.7
ddr5_einj-v2.1,bench_idle_start_ns,1592.3
ddr5_einj-v2.1,bench_workload_end_ns,1177.7
ddr5_einj-v2.1,bench_workload_start_ns,768.8
ddr5_einj-v2.1,bench_write_gbps,288.03
ddr5_einj-v2.1,cell_area_um2,10493.7
ddr5_einj-v2.1,core_area_um2,26630.7
ddr5_einj-v2.1,die_area_um2,28089.8
ddr5_einj-v2.1,die_aspect_ratio,1.49901
ddr5_einj-v2.1,excepted_endpoints,226
ddr5_einj-v2.1,exceptions,12
ddr5_einj-v2.1,hold_slack_ns,0.004972
ddr5_einj-v2.1,max_delays_ns,7.611
ddr5_einj-v2.1,period_ns,1.111
ddr5_einj-v2.1,power_mw,82.7182
ddr5_einj-v2.1,setup_slack_ns,0.014334
ddr5_einj-v2.1,standard_cell_power_mw,30.2168
ddr5_einj-v2.1,synth_cells,58842
ddr5_einj-v2.1,timed_endpoints,54467
ddr5_einj-v2.1,wire_length_um,498175
ddr5_einj-v2.2,bench_commands_per_cycle,2
ddr5_einj-v2.2,bench_idle_end_ns,2258.7
ddr5_einj-v2.2,bench_idle_start_ns,1592.3
ddr5_einj-v2.2,bench_workload_end_ns,1177.7
ddr5_einj-v2.2,bench_workload_start_ns,768.8
ddr5_einj-v2.2,bench_write_gbps,288.03
ddr5_einj-v2.2,cell_area_um2,10626
ddr5_einj-v2.2,core_area_um2,26630.7
ddr5_einj-v2.2,die_area_um2,28089.8
ddr5_einj-v2.2,die_aspect_ratio,1.49901
ddr5_einj-v2.2,excepted_endpoints,226
ddr5_einj-v2.2,exceptions,12
ddr5_einj-v2.2,hold_slack_ns,0.005811
ddr5_einj-v2.2,max_delays_ns,7.611
ddr5_einj-v2.2,period_ns,1.111
ddr5_einj-v2.2,power_mw,83.5767
ddr5_einj-v2.2,setup_slack_ns,0.001848
ddr5_einj-v2.2,standard_cell_power_mw,31.0754
ddr5_einj-v2.2,synth_cells,59840
ddr5_einj-v2.2,timed_endpoints,54947
ddr5_einj-v2.2,wire_length_um,500209
ddr5_einj-v2.3,bench_commands_per_cycle,2
ddr5_einj-v2.3,bench_idle_end_ns,2258.7
ddr5_einj-v2.3,bench_idle_start_ns,1592.3
ddr5_einj-v2.3,bench_workload_end_ns,1177.7
ddr5_einj-v2.3,bench_workload_start_ns,768.8
ddr5_einj-v2.3,bench_write_gbps,288.03
ddr5_einj-v2.3,cell_area_um2,11328.8
ddr5_einj-v2.3,core_area_um2,26630.7
ddr5_einj-v2.3,die_area_um2,28089.8
ddr5_einj-v2.3,die_aspect_ratio,1.49901
ddr5_einj-v2.3,excepted_endpoints,226
ddr5_einj-v2.3,exceptions,12
ddr5_einj-v2.3,hold_slack_ns,0.004093
ddr5_einj-v2.3,max_delays_ns,7.611
ddr5_einj-v2.3,period_ns,1.111
ddr5_einj-v2.3,power_mw,84.8436
ddr5_einj-v2.3,setup_slack_ns,0.011988
ddr5_einj-v2.3,standard_cell_power_mw,32.3422
ddr5_einj-v2.3,synth_cells,65270
ddr5_einj-v2.3,timed_endpoints,56443
ddr5_einj-v2.3,wire_length_um,544169
ddr5_einj-v2.4,bench_commands_per_cycle,2
ddr5_einj-v2.4,bench_idle_end_ns,2258.7
ddr5_einj-v2.4,bench_idle_start_ns,1592.3
ddr5_einj-v2.4,bench_workload_end_ns,1177.7
ddr5_einj-v2.4,bench_workload_start_ns,768.8
ddr5_einj-v2.4,bench_write_gbps,288.03
ddr5_einj-v2.4,cell_area_um2,11646.9
ddr5_einj-v2.4,core_area_um2,26630.7
ddr5_einj-v2.4,die_area_um2,28089.8
ddr5_einj-v2.4,die_aspect_ratio,1.49901
ddr5_einj-v2.4,excepted_endpoints,226
ddr5_einj-v2.4,exceptions,12
ddr5_einj-v2.4,hold_slack_ns,0.005029
ddr5_einj-v2.4,max_delays_ns,7.611
ddr5_einj-v2.4,period_ns,1.111
ddr5_einj-v2.4,power_mw,85.0979
ddr5_einj-v2.4,setup_slack_ns,0.002323
ddr5_einj-v2.4,standard_cell_power_mw,32.5965
ddr5_einj-v2.4,synth_cells,67816
ddr5_einj-v2.4,timed_endpoints,57513
ddr5_einj-v2.4,wire_length_um,560450
ddr5_einj-v2.5,bench_commands_per_cycle,2
ddr5_einj-v2.5,bench_idle_end_ns,2258.7
ddr5_einj-v2.5,bench_idle_start_ns,1592.3
ddr5_einj-v2.5,bench_workload_end_ns,1177.7
ddr5_einj-v2.5,bench_workload_start_ns,768.8
ddr5_einj-v2.5,bench_write_gbps,288.03
ddr5_einj-v2.5,cell_area_um2,14680.2
ddr5_einj-v2.5,core_area_um2,26630.7
ddr5_einj-v2.5,die_area_um2,28089.8
ddr5_einj-v2.5,die_aspect_ratio,1.49901
ddr5_einj-v2.5,excepted_endpoints,226
ddr5_einj-v2.5,exceptions,12
ddr5_einj-v2.5,hold_slack_ns,0.000463
ddr5_einj-v2.5,max_delays_ns,7.611
ddr5_einj-v2.5,period_ns,1.111
ddr5_einj-v2.5,power_mw,85.8077
ddr5_einj-v2.5,setup_slack_ns,0.006457
ddr5_einj-v2.5,standard_cell_power_mw,33.3063
ddr5_einj-v2.5,synth_cells,89379
ddr5_einj-v2.5,timed_endpoints,70971
ddr5_einj-v2.5,wire_length_um,673743
