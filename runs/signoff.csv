name,figure,value
starling,bench_cycles,50546
starling,bench_drive_rx_mbps,62
starling,bench_drive_tx_mbps,19.7
starling,bench_host_rx_mbps,9.5
starling,bench_host_tx_mbps,12.4
starling,bench_link_mbps,97.8
starling,bench_workload_end_ns,439501
starling,bench_workload_start_ns,21761
starling,cell_area_um2,1.64627e+06
starling,core_area_um2,6.34994e+06
starling,die_area_um2,1.05106e+07
starling,excepted_endpoints,19282
starling,exceptions,18
starling,hold_slack_ns,0.063332
starling,max_delays_ns,78.695
starling,period_ns,8.695
starling,power_mw,77.3706
starling,setup_slack_ns,-2.01623
starling,synth_cells,76393
starling,timed_endpoints,107051
starling,wire_length_um,9.63479e+06
