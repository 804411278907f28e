name,figure,value
epimac,bench_cycles_per_kbeat,1107
epimac,bench_rx_latency_cycles,14
epimac,cell_area_um2,13178.9
epimac,core_area_um2,34915.7
epimac,die_area_um2,35960.1
epimac,excepted_endpoints,136
epimac,exceptions,8
epimac,hold_slack_ns,0.003517
epimac,max_delays_ns,0.6
epimac,period_ns,0.969697
epimac,power_mw,159.368
epimac,setup_slack_ns,0.017859
epimac,synth_cells,84480
epimac,timed_endpoints,57324
epimac,wire_length_um,609212
