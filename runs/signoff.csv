name,figure,value
frp,bench_flits_per_kcycle,1000
frp,bench_link_flits_per_kcycle,1000
frp,bench_trigger_latency_contended_max_cycles,103.21
frp,bench_trigger_latency_len1_cycles,10.98
frp,bench_trigger_latency_len2_cycles,11.98
frp,bench_trigger_latency_len3_cycles,12.99
frp,bench_trigger_latency_len4_cycles,13.99
frp,bench_trigger_latency_len5_cycles,13.99
frp,bench_trigger_latency_max_cycles,13.99
frp,bench_trigger_pin_latency_max_cycles,16.12
frp,cell_area_um2,8609.2
frp,core_area_um2,16256.1
frp,die_area_um2,17399
frp,excepted_endpoints,1660
frp,exceptions,14
frp,hold_slack_ns,0.009377
frp,max_delays_ns,0.8889
frp,period_ns,0.8889
frp,power_mw,51.1898
frp,setup_slack_ns,0.101824
frp,synth_cells,45853
frp,timed_endpoints,61970
frp,wire_length_um,393747
