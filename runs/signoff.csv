name,figure,value
dubbo_dca,bench_cycles,25110
dubbo_dca,bench_pixels_per_kcycle,1000
dubbo_dca,bench_record_latency_max,50
dubbo_dca,cell_area_um2,796104
dubbo_dca,core_area_um2,2.4972e+06
dubbo_dca,die_area_um2,2.56704e+06
dubbo_dca,excepted_endpoints,312
dubbo_dca,exceptions,24
dubbo_dca,hold_slack_ns,0.037495
dubbo_dca,max_delays_ns,7.142
dubbo_dca,period_ns,7.142
dubbo_dca,power_mw,84.1491
dubbo_dca,setup_slack_ns,0.145755
dubbo_dca,synth_cells,50980
dubbo_dca,timed_endpoints,28427
dubbo_dca,wire_length_um,2.66318e+06
dubbo_dca-lp,bench_cycles,25110
dubbo_dca-lp,bench_pixels_per_kcycle,1000
dubbo_dca-lp,bench_record_latency_max,50
dubbo_dca-lp,cell_area_um2,783777
dubbo_dca-lp,core_area_um2,2.4972e+06
dubbo_dca-lp,die_area_um2,2.56704e+06
dubbo_dca-lp,excepted_endpoints,312
dubbo_dca-lp,exceptions,24
dubbo_dca-lp,hold_slack_ns,0.03505
dubbo_dca-lp,max_delays_ns,7.142
dubbo_dca-lp,period_ns,7.142
dubbo_dca-lp,power_mw,77.7001
dubbo_dca-lp,setup_slack_ns,0.126324
dubbo_dca-lp,synth_cells,50980
dubbo_dca-lp,timed_endpoints,28427
dubbo_dca-lp,wire_length_um,2.66031e+06
dubbo_dca-min_count,bench_cycles,25110
dubbo_dca-min_count,bench_pixels_per_kcycle,1000
dubbo_dca-min_count,bench_record_latency_max,50
dubbo_dca-min_count,cell_area_um2,816779
dubbo_dca-min_count,core_area_um2,2.4972e+06
dubbo_dca-min_count,die_area_um2,2.56704e+06
dubbo_dca-min_count,excepted_endpoints,312
dubbo_dca-min_count,exceptions,24
dubbo_dca-min_count,hold_slack_ns,0.029044
dubbo_dca-min_count,max_delays_ns,7.142
dubbo_dca-min_count,period_ns,7.142
dubbo_dca-min_count,power_mw,89.3374
dubbo_dca-min_count,setup_slack_ns,0.084365
dubbo_dca-min_count,synth_cells,86236
dubbo_dca-min_count,timed_endpoints,26606
dubbo_dca-min_count,wire_length_um,2.76109e+06
