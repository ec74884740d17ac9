name,figure,value
oldmeldrum_ack,bench_ack_latency_cycles,11
oldmeldrum_ack,bench_idle_end_ns,4670.4
oldmeldrum_ack,bench_idle_start_ns,510.4
oldmeldrum_ack,bench_quickack_ack_latency_cycles,11
oldmeldrum_ack,bench_quickack_same_connection_interval_cycles,2
oldmeldrum_ack,bench_quickack_sustained_ack_per_cycle,0.9998
oldmeldrum_ack,bench_quickack_sustained_rx_events_per_cycle,0.9064
oldmeldrum_ack,bench_quickack_sustained_snoop_lines_per_cycle,0.13
oldmeldrum_ack,bench_same_connection_interval_cycles,2
oldmeldrum_ack,bench_sustained_end_ns,13201.6
oldmeldrum_ack,bench_sustained_rx_events_per_cycle,1
oldmeldrum_ack,bench_sustained_snoop_lines_per_cycle,0.25
oldmeldrum_ack,bench_sustained_start_ns,5201.6
oldmeldrum_ack,bench_virus_end_ns,4004
oldmeldrum_ack,bench_virus_start_ns,2004
oldmeldrum_ack,cell_area_um2,17552.6
oldmeldrum_ack,core_area_um2,72740
oldmeldrum_ack,die_area_um2,73933.7
oldmeldrum_ack,excepted_endpoints,1112
oldmeldrum_ack,exceptions,14
oldmeldrum_ack,hold_slack_ns,0.01078
oldmeldrum_ack,max_delays_ns,0.8
oldmeldrum_ack,period_ns,0.8
oldmeldrum_ack,power_mw,196.606
oldmeldrum_ack,setup_slack_ns,0.04136
oldmeldrum_ack,synth_cells,91662
oldmeldrum_ack,timed_endpoints,100901
oldmeldrum_ack,wire_length_um,1.01138e+06
oldmeldrum_ack_eco,bench_ack_latency_cycles,11
oldmeldrum_ack_eco,bench_idle_end_ns,4670.4
oldmeldrum_ack_eco,bench_idle_start_ns,510.4
oldmeldrum_ack_eco,bench_same_connection_interval_cycles,2
oldmeldrum_ack_eco,bench_sustained_end_ns,13201.6
oldmeldrum_ack_eco,bench_sustained_rx_events_per_cycle,1
oldmeldrum_ack_eco,bench_sustained_snoop_lines_per_cycle,0.25
oldmeldrum_ack_eco,bench_sustained_start_ns,5201.6
oldmeldrum_ack_eco,bench_virus_end_ns,4004
oldmeldrum_ack_eco,bench_virus_start_ns,2004
oldmeldrum_ack_eco,cell_area_um2,17371.1
oldmeldrum_ack_eco,core_area_um2,72740
oldmeldrum_ack_eco,die_area_um2,73933.7
oldmeldrum_ack_eco,excepted_endpoints,1112
oldmeldrum_ack_eco,exceptions,14
oldmeldrum_ack_eco,hold_slack_ns,0.010128
oldmeldrum_ack_eco,max_delays_ns,0.8
oldmeldrum_ack_eco,period_ns,0.8
oldmeldrum_ack_eco,power_mw,197.371
oldmeldrum_ack_eco,setup_slack_ns,0.038974
oldmeldrum_ack_eco,synth_cells,92583
oldmeldrum_ack_eco,timed_endpoints,100493
oldmeldrum_ack_eco,wire_length_um,999511
oldmeldrum_ack_quickack,bench_ack_latency_cycles,11
oldmeldrum_ack_quickack,bench_idle_end_ns,4670.4
oldmeldrum_ack_quickack,bench_idle_start_ns,510.4
oldmeldrum_ack_quickack,bench_quickack_ack_latency_cycles,11
oldmeldrum_ack_quickack,bench_quickack_same_connection_interval_cycles,2
oldmeldrum_ack_quickack,bench_quickack_sustained_ack_per_cycle,0.9998
oldmeldrum_ack_quickack,bench_quickack_sustained_rx_events_per_cycle,0.9064
oldmeldrum_ack_quickack,bench_quickack_sustained_snoop_lines_per_cycle,0.13
oldmeldrum_ack_quickack,bench_same_connection_interval_cycles,2
oldmeldrum_ack_quickack,bench_sustained_end_ns,13201.6
oldmeldrum_ack_quickack,bench_sustained_rx_events_per_cycle,1
oldmeldrum_ack_quickack,bench_sustained_snoop_lines_per_cycle,0.25
oldmeldrum_ack_quickack,bench_sustained_start_ns,5201.6
oldmeldrum_ack_quickack,bench_virus_end_ns,4004
oldmeldrum_ack_quickack,bench_virus_start_ns,2004
oldmeldrum_ack_quickack,cell_area_um2,17379.3
oldmeldrum_ack_quickack,core_area_um2,72740
oldmeldrum_ack_quickack,die_area_um2,73933.7
oldmeldrum_ack_quickack,excepted_endpoints,1112
oldmeldrum_ack_quickack,exceptions,14
oldmeldrum_ack_quickack,hold_slack_ns,0.010179
oldmeldrum_ack_quickack,max_delays_ns,0.8
oldmeldrum_ack_quickack,period_ns,0.8
oldmeldrum_ack_quickack,power_mw,197.401
oldmeldrum_ack_quickack,setup_slack_ns,0.039002
oldmeldrum_ack_quickack,synth_cells,91150
oldmeldrum_ack_quickack,timed_endpoints,100501
oldmeldrum_ack_quickack,wire_length_um,1.00187e+06
