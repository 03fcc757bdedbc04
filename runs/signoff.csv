name,figure,value
ilkn_rx,bench_commit_latency_max_cycles,6
ilkn_rx,bench_egress_entry_rate_pct,100
ilkn_rx,bench_rx_group_rate_pct,100
ilkn_rx,cell_area_um2,8232.64
ilkn_rx,core_area_um2,23272
ilkn_rx,die_area_um2,24634.4
ilkn_rx,excepted_endpoints,1500
ilkn_rx,exceptions,36
ilkn_rx,hold_slack_ns,0.004778
ilkn_rx,max_delays_ns,1.9412
ilkn_rx,period_ns,0.9412
ilkn_rx,power_mw,50.5401
ilkn_rx,setup_slack_ns,0.008939
ilkn_rx,synth_cells,45510
ilkn_rx,timed_endpoints,68605
ilkn_rx,wire_length_um,453136
