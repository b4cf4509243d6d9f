name,figure,value
jihlava_psr,bench_bist_end_ns,12724
jihlava_psr,bench_bist_start_ns,10189
jihlava_psr,bench_idle_end_ns,11144
jihlava_psr,bench_idle_start_ns,8144
jihlava_psr,bench_message_interval_cycles,345
jihlava_psr,bench_peak_end_ns,9400.5
jihlava_psr,bench_peak_start_ns,6217.5
jihlava_psr,bench_steady_end_ns,9209.5
jihlava_psr,bench_steady_start_ns,7139.5
jihlava_psr,bench_traffic_end_ns,9400.5
jihlava_psr,bench_traffic_start_ns,6217.5
jihlava_psr,cell_area_um2,9907.74
jihlava_psr,core_area_um2,35407.4
jihlava_psr,die_area_um2,36241.7
jihlava_psr,excepted_endpoints,621
jihlava_psr,exceptions,18
jihlava_psr,hold_slack_ns,0.015002
jihlava_psr,max_delays_ns,11
jihlava_psr,period_ns,1
jihlava_psr,power_mw,78.3051
jihlava_psr,setup_slack_ns,0.030276
jihlava_psr,synth_cells,51900
jihlava_psr,timed_endpoints,77251
jihlava_psr,wire_length_um,503809
jihlava_psr_1100,bench_bist_end_ns,12211.5
jihlava_psr_1100,bench_bist_start_ns,9909
jihlava_psr_1100,bench_idle_end_ns,10699.8
jihlava_psr_1100,bench_idle_start_ns,7969.8
jihlava_psr_1100,bench_message_interval_cycles,345
jihlava_psr_1100,bench_peak_end_ns,9114.1
jihlava_psr_1100,bench_peak_start_ns,6217.6
jihlava_psr_1100,bench_steady_end_ns,8940.3
jihlava_psr_1100,bench_steady_start_ns,7056.6
jihlava_psr_1100,bench_traffic_end_ns,9114.1
jihlava_psr_1100,bench_traffic_start_ns,6217.6
jihlava_psr_1100,cell_area_um2,9831.59
jihlava_psr_1100,core_area_um2,35407.4
jihlava_psr_1100,die_area_um2,36241.7
jihlava_psr_1100,excepted_endpoints,621
jihlava_psr_1100,exceptions,18
jihlava_psr_1100,hold_slack_ns,0.015003
jihlava_psr_1100,max_delays_ns,10.909
jihlava_psr_1100,period_ns,0.909
jihlava_psr_1100,power_mw,85.2033
jihlava_psr_1100,setup_slack_ns,0.012944
jihlava_psr_1100,synth_cells,52006
jihlava_psr_1100,timed_endpoints,76898
jihlava_psr_1100,wire_length_um,500403
jihlava_psr_eco,bench_bist_end_ns,12724
jihlava_psr_eco,bench_bist_start_ns,10189
jihlava_psr_eco,bench_idle_end_ns,11144
jihlava_psr_eco,bench_idle_start_ns,8144
jihlava_psr_eco,bench_message_interval_cycles,345
jihlava_psr_eco,bench_peak_end_ns,9400.5
jihlava_psr_eco,bench_peak_start_ns,6217.5
jihlava_psr_eco,bench_steady_end_ns,9209.5
jihlava_psr_eco,bench_steady_start_ns,7139.5
jihlava_psr_eco,bench_traffic_end_ns,9400.5
jihlava_psr_eco,bench_traffic_start_ns,6217.5
jihlava_psr_eco,cell_area_um2,9907.74
jihlava_psr_eco,core_area_um2,35407.4
jihlava_psr_eco,die_area_um2,36241.7
jihlava_psr_eco,excepted_endpoints,621
jihlava_psr_eco,exceptions,18
jihlava_psr_eco,hold_slack_ns,0.015
jihlava_psr_eco,max_delays_ns,11
jihlava_psr_eco,period_ns,1
jihlava_psr_eco,power_mw,78.3029
jihlava_psr_eco,setup_slack_ns,0.032484
jihlava_psr_eco,synth_cells,52006
jihlava_psr_eco,timed_endpoints,77251
jihlava_psr_eco,wire_length_um,504170
