name,figure,value
epimac,bench_cycles_per_kbeat,1108
epimac,bench_rx_latency_cycles,14
epimac,cell_area_um2,13156
epimac,core_area_um2,34915.7
epimac,die_area_um2,35960.1
epimac,excepted_endpoints,136
epimac,exceptions,8
epimac,hold_slack_ns,0.005223
epimac,max_delays_ns,0.6
epimac,period_ns,0.969697
epimac,power_mw,159.31
epimac,setup_slack_ns,0.013686
epimac,synth_cells,85874
epimac,timed_endpoints,56872
epimac,wire_length_um,605658
