name,figure,value
epimac,bench_cycles_per_kbeat,1114
epimac,bench_rx_latency_cycles,14
epimac,cell_area_um2,13620.2
epimac,core_area_um2,34915.7
epimac,die_area_um2,35960.1
epimac,excepted_endpoints,144
epimac,exceptions,10
epimac,hold_slack_ns,0.008031
epimac,max_delays_ns,0.6
epimac,period_ns,0.969697
epimac,power_mw,160.618
epimac,setup_slack_ns,0.016272
epimac,synth_cells,88832
epimac,timed_endpoints,58684
epimac,wire_length_um,628156
