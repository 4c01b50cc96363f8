name,figure,value
turbanshell_ll,bench_ack_latency_ns,23.749
turbanshell_ll,bench_m2s_msgs_per_us,284
turbanshell_ll,bench_retry_latency_bound_ns,41.528
turbanshell_ll,bench_retry_latency_max_ns,28
turbanshell_ll,bench_rx_gbps,528
turbanshell_ll,bench_rx_line_gbps,561.105
turbanshell_ll,bench_s2m_msgs_per_us,1500
turbanshell_ll,bench_s2m_ndr_latency_max_ns,19.235
turbanshell_ll,bench_s2m_ndr_latency_ns,18.765
turbanshell_ll,bench_tx_fifo_flits_estimate,0.47
turbanshell_ll,bench_tx_gbps,528
turbanshell_ll,bench_tx_line_bubbles,0
turbanshell_ll,bench_tx_line_gbps,561.105
turbanshell_ll,bench_workload_end_ns,2955
turbanshell_ll,bench_workload_start_ns,954.999
turbanshell_ll,cell_area_um2,9416.38
turbanshell_ll,core_area_um2,37068.6
turbanshell_ll,die_area_um2,38768.7
turbanshell_ll,excepted_endpoints,580
turbanshell_ll,exceptions,30
turbanshell_ll,hold_slack_ns,0.006942
turbanshell_ll,max_delays_ns,11.941
turbanshell_ll,period_ns,0.941
turbanshell_ll,power_mw,227.431
turbanshell_ll,setup_slack_ns,0.022054
turbanshell_ll,synth_cells,53804
turbanshell_ll,timed_endpoints,53466
turbanshell_ll,wire_length_um,536760
turbanshell_ll_eco1,bench_ack_latency_ns,23.749
turbanshell_ll_eco1,bench_m2s_msgs_per_us,284
turbanshell_ll_eco1,bench_retry_latency_bound_ns,41.528
turbanshell_ll_eco1,bench_retry_latency_max_ns,28
turbanshell_ll_eco1,bench_rx_gbps,528
turbanshell_ll_eco1,bench_rx_line_gbps,561.105
turbanshell_ll_eco1,bench_s2m_msgs_per_us,1500
turbanshell_ll_eco1,bench_s2m_ndr_latency_max_ns,19.235
turbanshell_ll_eco1,bench_s2m_ndr_latency_ns,18.765
turbanshell_ll_eco1,bench_tx_fifo_flits_estimate,0.47
turbanshell_ll_eco1,bench_tx_gbps,528
turbanshell_ll_eco1,bench_tx_line_bubbles,0
turbanshell_ll_eco1,bench_tx_line_gbps,561.105
turbanshell_ll_eco1,bench_workload_end_ns,2955
turbanshell_ll_eco1,bench_workload_start_ns,954.999
turbanshell_ll_eco1,cell_area_um2,9418.26
turbanshell_ll_eco1,core_area_um2,37068.6
turbanshell_ll_eco1,die_area_um2,38768.7
turbanshell_ll_eco1,excepted_endpoints,582
turbanshell_ll_eco1,exceptions,30
turbanshell_ll_eco1,hold_slack_ns,0.007502
turbanshell_ll_eco1,max_delays_ns,11.941
turbanshell_ll_eco1,period_ns,0.941
turbanshell_ll_eco1,power_mw,227.437
turbanshell_ll_eco1,setup_slack_ns,0.022106
turbanshell_ll_eco1,synth_cells,53817
turbanshell_ll_eco1,timed_endpoints,53478
turbanshell_ll_eco1,wire_length_um,536990
turbanshell_ll_eco2,bench_ack_latency_ns,23.749
turbanshell_ll_eco2,bench_m2s_msgs_per_us,284
turbanshell_ll_eco2,bench_retry_latency_bound_ns,41.528
turbanshell_ll_eco2,bench_retry_latency_max_ns,28
turbanshell_ll_eco2,bench_rx_gbps,528
turbanshell_ll_eco2,bench_rx_line_gbps,561.105
turbanshell_ll_eco2,bench_s2m_msgs_per_us,1500
turbanshell_ll_eco2,bench_s2m_ndr_latency_max_ns,19.235
turbanshell_ll_eco2,bench_s2m_ndr_latency_ns,18.765
turbanshell_ll_eco2,bench_tx_fifo_flits_estimate,0.47
turbanshell_ll_eco2,bench_tx_gbps,528
turbanshell_ll_eco2,bench_tx_line_bubbles,0
turbanshell_ll_eco2,bench_tx_line_gbps,561.105
turbanshell_ll_eco2,bench_workload_end_ns,2955
turbanshell_ll_eco2,bench_workload_start_ns,954.999
turbanshell_ll_eco2,cell_area_um2,9429.12
turbanshell_ll_eco2,core_area_um2,37068.6
turbanshell_ll_eco2,die_area_um2,38768.7
turbanshell_ll_eco2,excepted_endpoints,586
turbanshell_ll_eco2,exceptions,30
turbanshell_ll_eco2,hold_slack_ns,0.006982
turbanshell_ll_eco2,max_delays_ns,11.941
turbanshell_ll_eco2,period_ns,0.941
turbanshell_ll_eco2,power_mw,227.447
turbanshell_ll_eco2,setup_slack_ns,0.022314
turbanshell_ll_eco2,synth_cells,53958
turbanshell_ll_eco2,timed_endpoints,53485
turbanshell_ll_eco2,wire_length_um,541575
