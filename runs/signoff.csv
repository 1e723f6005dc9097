name,figure,value
dubbo_dca,bench_cycles,25110
dubbo_dca,bench_pixels_per_kcycle,1000
dubbo_dca,bench_record_latency_max,50
dubbo_dca,cell_area_um2,814165
dubbo_dca,core_area_um2,2.4972e+06
dubbo_dca,die_area_um2,2.56704e+06
dubbo_dca,excepted_endpoints,312
dubbo_dca,exceptions,24
dubbo_dca,hold_slack_ns,0.029323
dubbo_dca,max_delays_ns,7.142
dubbo_dca,period_ns,7.142
dubbo_dca,power_mw,89.2097
dubbo_dca,setup_slack_ns,0.09028
dubbo_dca,synth_cells,86137
dubbo_dca,timed_endpoints,26541
dubbo_dca,wire_length_um,2.7132e+06
