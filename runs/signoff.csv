name,figure,value
ilkn_rx,bench_commit_latency_max_cycles,6
ilkn_rx,bench_egress_entry_rate_pct,100
ilkn_rx,bench_rx_group_rate_pct,100
ilkn_rx,cell_area_um2,8428.16
ilkn_rx,core_area_um2,23269.4
ilkn_rx,die_area_um2,24672.1
ilkn_rx,excepted_endpoints,378
ilkn_rx,exceptions,36
ilkn_rx,hold_slack_ns,0.013282
ilkn_rx,max_delays_ns,1.9412
ilkn_rx,period_ns,0.9412
ilkn_rx,power_mw,51.1085
ilkn_rx,setup_slack_ns,0.02117
ilkn_rx,synth_cells,46298
ilkn_rx,timed_endpoints,68627
ilkn_rx,wire_length_um,482852
ilkn_rx_eco1,bench_commit_latency_max_cycles,6
ilkn_rx_eco1,bench_egress_entry_rate_pct,100
ilkn_rx_eco1,bench_rx_group_rate_pct,100
ilkn_rx_eco1,cell_area_um2,8331.48
ilkn_rx_eco1,core_area_um2,23269.4
ilkn_rx_eco1,die_area_um2,24672.1
ilkn_rx_eco1,excepted_endpoints,378
ilkn_rx_eco1,exceptions,36
ilkn_rx_eco1,hold_slack_ns,0.009812
ilkn_rx_eco1,max_delays_ns,1.9412
ilkn_rx_eco1,period_ns,0.9412
ilkn_rx_eco1,power_mw,50.5656
ilkn_rx_eco1,setup_slack_ns,0.024016
ilkn_rx_eco1,synth_cells,45688
ilkn_rx_eco1,timed_endpoints,68627
ilkn_rx_eco1,wire_length_um,471249
ilkn_rx_fifo32,bench_commit_latency_max_cycles,6
ilkn_rx_fifo32,bench_egress_entry_rate_pct,100
ilkn_rx_fifo32,bench_rx_group_rate_pct,100
ilkn_rx_fifo32,cell_area_um2,8494.4
ilkn_rx_fifo32,core_area_um2,21683.2
ilkn_rx_fifo32,die_area_um2,23038
ilkn_rx_fifo32,excepted_endpoints,374
ilkn_rx_fifo32,exceptions,36
ilkn_rx_fifo32,hold_slack_ns,0.013701
ilkn_rx_fifo32,max_delays_ns,1.9412
ilkn_rx_fifo32,period_ns,0.9412
ilkn_rx_fifo32,power_mw,56.1755
ilkn_rx_fifo32,setup_slack_ns,0.023849
ilkn_rx_fifo32,synth_cells,46790
ilkn_rx_fifo32,timed_endpoints,68549
ilkn_rx_fifo32,wire_length_um,498834
