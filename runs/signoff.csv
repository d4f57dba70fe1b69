name,figure,value
ecu,bench_event_interval_cycles,32
ecu,bench_events_dropped,0
ecu,bench_latency_cycles,128
ecu,bench_workload_end_ns,179345
ecu,bench_workload_start_ns,82415
ecu,cell_area_um2,74537.4
ecu,core_area_um2,160193
ecu,die_area_um2,163160
ecu,excepted_endpoints,0
ecu,exceptions,1
ecu,hold_slack_ns,0.077701
ecu,period_ns,10
ecu,power_mw,3.64922
ecu,setup_slack_ns,0.386403
ecu,synth_cells,3108
ecu,timed_endpoints,3159
ecu,wire_length_um,222689
gsc,bench_event_interval_cycles,32
gsc,bench_events_dropped,0
gsc,bench_latency_cycles,128
gsc,bench_single_cell_event_interval_cycles,32
gsc,bench_single_cell_events_dropped,0
gsc,bench_single_cell_latency_cycles,128
gsc,bench_single_cell_workload_end_ns,597045
gsc,bench_single_cell_workload_start_ns,500115
gsc,bench_workload_end_ns,179345
gsc,bench_workload_start_ns,82415
gsc,cell_area_um2,533490
gsc,core_area_um2,3.05878e+06
gsc,die_area_um2,5.89033e+06
gsc,excepted_endpoints,608
gsc,exceptions,15
gsc,hold_slack_ns,0.034331
gsc,max_delays_ns,10
gsc,period_ns,10
gsc,power_mw,68.538
gsc,setup_slack_ns,0.44506
gsc,synth_cells,17871
gsc,timed_endpoints,27839
gsc,wire_length_um,1.88547e+06
gsc_eco1,bench_event_interval_cycles,32
gsc_eco1,bench_events_dropped,0
gsc_eco1,bench_latency_cycles,128
gsc_eco1,bench_single_cell_event_interval_cycles,32
gsc_eco1,bench_single_cell_events_dropped,0
gsc_eco1,bench_single_cell_latency_cycles,128
gsc_eco1,bench_single_cell_workload_end_ns,597045
gsc_eco1,bench_single_cell_workload_start_ns,500115
gsc_eco1,bench_workload_end_ns,179345
gsc_eco1,bench_workload_start_ns,82415
gsc_eco1,cell_area_um2,496516
gsc_eco1,core_area_um2,3.05878e+06
gsc_eco1,die_area_um2,5.89033e+06
gsc_eco1,excepted_endpoints,598
gsc_eco1,exceptions,15
gsc_eco1,hold_slack_ns,0.01933
gsc_eco1,max_delays_ns,10
gsc_eco1,period_ns,10
gsc_eco1,power_mw,67.919
gsc_eco1,setup_slack_ns,0.153506
gsc_eco1,synth_cells,16489
gsc_eco1,timed_endpoints,25942
gsc_eco1,wire_length_um,1.90092e+06
