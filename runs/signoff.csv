name,figure,value
starling,bench_cycles,50231
starling,bench_drive_rx_mbps,62.4
starling,bench_drive_tx_mbps,19.8
starling,bench_host_rx_mbps,9.5
starling,bench_host_tx_mbps,12.5
starling,bench_link_mbps,100
starling,bench_workload_end_ns,436761
starling,bench_workload_start_ns,21761
starling,cell_area_um2,1.69554e+06
starling,core_area_um2,6.8204e+06
starling,die_area_um2,1.11022e+07
starling,excepted_endpoints,21624
starling,exceptions,20
starling,hold_slack_ns,0.009878
starling,max_delays_ns,78.695
starling,period_ns,8.695
starling,power_mw,80.24
starling,setup_slack_ns,0.10347
starling,synth_cells,78854
starling,timed_endpoints,111206
starling,wire_length_um,9.9368e+06
starling_b,bench_cycles,49707
starling_b,bench_drive_rx_mbps,65.5
starling_b,bench_drive_tx_mbps,20.8
starling_b,bench_host_rx_mbps,10
starling_b,bench_host_tx_mbps,13.1
starling_b,bench_link_mbps,73.8
starling_b,bench_workload_end_ns,432201
starling_b,bench_workload_start_ns,34861
starling_b,cell_area_um2,1.44414e+06
starling_b,core_area_um2,6.18666e+06
starling_b,die_area_um2,1.02913e+07
starling_b,excepted_endpoints,21458
starling_b,exceptions,20
starling_b,hold_slack_ns,0.082683
starling_b,max_delays_ns,78.695
starling_b,period_ns,8.695
starling_b,power_mw,58.3611
starling_b,setup_slack_ns,0.186663
starling_b,synth_cells,62214
starling_b,timed_endpoints,102445
starling_b,wire_length_um,8.82174e+06
starling_b,workload_energy_pj,2.31892e+07
starling_eco1,bench_cycles,51738
starling_eco1,bench_drive_rx_mbps,62.4
starling_eco1,bench_drive_tx_mbps,19.8
starling_eco1,bench_host_rx_mbps,9.5
starling_eco1,bench_host_tx_mbps,12.5
starling_eco1,bench_link_mbps,100
starling_eco1,bench_workload_end_ns,449861
starling_eco1,bench_workload_start_ns,34861
starling_eco1,cell_area_um2,1.69596e+06
starling_eco1,core_area_um2,6.8204e+06
starling_eco1,die_area_um2,1.11022e+07
starling_eco1,excepted_endpoints,21624
starling_eco1,exceptions,20
starling_eco1,hold_slack_ns,0.00943
starling_eco1,max_delays_ns,78.695
starling_eco1,period_ns,8.695
starling_eco1,power_mw,80.2424
starling_eco1,setup_slack_ns,0.10347
starling_eco1,synth_cells,78897
starling_eco1,timed_endpoints,111206
starling_eco1,wire_length_um,9.95443e+06
