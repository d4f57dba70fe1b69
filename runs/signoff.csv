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
