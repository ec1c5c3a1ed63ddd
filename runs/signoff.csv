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
frp,excepted_endpoints,1692
frp,exceptions,16
frp,hold_slack_ns,0.009377
frp,max_delays_ns,1.2389
frp,period_ns,0.8889
frp,power_mw,51.1898
frp,setup_slack_ns,0.101824
frp,synth_cells,45853
frp,timed_endpoints,61970
frp,wire_length_um,393747
frp-1g25,bench_flits_per_kcycle,1000
frp-1g25,bench_link_flits_per_kcycle,1000
frp-1g25,bench_trigger_latency_contended_max_cycles,103.22
frp-1g25,bench_trigger_latency_len1_cycles,11
frp-1g25,bench_trigger_latency_len2_cycles,12
frp-1g25,bench_trigger_latency_len3_cycles,13
frp-1g25,bench_trigger_latency_len4_cycles,14
frp-1g25,bench_trigger_latency_len5_cycles,14
frp-1g25,bench_trigger_latency_max_cycles,14
frp-1g25,bench_trigger_min_high_cycles,2
frp-1g25,bench_trigger_pin_latency_max_cycles,16.25
frp-1g25,cell_area_um2,8826.08
frp-1g25,core_area_um2,16256.1
frp-1g25,die_area_um2,17399
frp-1g25,excepted_endpoints,1692
frp-1g25,exceptions,16
frp-1g25,hold_slack_ns,0.009693
frp-1g25,max_delays_ns,1.15
frp-1g25,period_ns,0.8
frp-1g25,power_mw,53.3532
frp-1g25,setup_slack_ns,0.05156
frp-1g25,synth_cells,46005
frp-1g25,timed_endpoints,62002
frp-1g25,wire_length_um,391205
frp-b0,bench_flits_per_kcycle,1000
frp-b0,bench_link_flits_per_kcycle,1000
frp-b0,bench_trigger_latency_contended_max_cycles,103.21
frp-b0,bench_trigger_latency_len1_cycles,10.98
frp-b0,bench_trigger_latency_len2_cycles,11.98
frp-b0,bench_trigger_latency_len3_cycles,12.99
frp-b0,bench_trigger_latency_len4_cycles,13.99
frp-b0,bench_trigger_latency_len5_cycles,13.99
frp-b0,bench_trigger_latency_max_cycles,13.99
frp-b0,bench_trigger_min_high_cycles,2
frp-b0,bench_trigger_pin_latency_max_cycles,16.12
frp-b0,cell_area_um2,8670.64
frp-b0,core_area_um2,16256.1
frp-b0,die_area_um2,17399
frp-b0,excepted_endpoints,1692
frp-b0,exceptions,16
frp-b0,hold_slack_ns,0.008722
frp-b0,max_delays_ns,1.2389
frp-b0,period_ns,0.8889
frp-b0,power_mw,47.567
frp-b0,setup_slack_ns,0.076982
frp-b0,synth_cells,43644
frp-b0,timed_endpoints,62624
frp-b0,wire_length_um,376995
frp-b0-trial,bench_flits_per_kcycle,1000
frp-b0-trial,bench_link_flits_per_kcycle,1000
frp-b0-trial,bench_trigger_latency_contended_max_cycles,103.21
frp-b0-trial,bench_trigger_latency_len1_cycles,10.98
frp-b0-trial,bench_trigger_latency_len2_cycles,11.98
frp-b0-trial,bench_trigger_latency_len3_cycles,12.99
frp-b0-trial,bench_trigger_latency_len4_cycles,13.99
frp-b0-trial,bench_trigger_latency_len5_cycles,13.99
frp-b0-trial,bench_trigger_latency_max_cycles,13.99
frp-b0-trial,bench_trigger_min_high_cycles,2
frp-b0-trial,bench_trigger_pin_latency_max_cycles,16.12
frp-b0-trial,cell_area_um2,8670.64
frp-b0-trial,core_area_um2,16256.1
frp-b0-trial,die_area_um2,17399
frp-b0-trial,excepted_endpoints,1660
frp-b0-trial,exceptions,14
frp-b0-trial,hold_slack_ns,0.008722
frp-b0-trial,max_delays_ns,0.8889
frp-b0-trial,period_ns,0.8889
frp-b0-trial,power_mw,47.5715
frp-b0-trial,setup_slack_ns,0.076625
frp-b0-trial,synth_cells,43908
frp-b0-trial,timed_endpoints,62624
frp-b0-trial,wire_length_um,376998
frp-b1,bench_flits_per_kcycle,1000
frp-b1,bench_link_flits_per_kcycle,1000
frp-b1,bench_trigger_latency_contended_max_cycles,103.21
frp-b1,bench_trigger_latency_len1_cycles,10.98
frp-b1,bench_trigger_latency_len2_cycles,11.98
frp-b1,bench_trigger_latency_len3_cycles,12.99
frp-b1,bench_trigger_latency_len4_cycles,13.99
frp-b1,bench_trigger_latency_len5_cycles,13.99
frp-b1,bench_trigger_latency_max_cycles,13.99
frp-b1,bench_trigger_min_high_cycles,2
frp-b1,bench_trigger_pin_latency_max_cycles,16.12
frp-b1,cell_area_um2,8670.64
frp-b1,core_area_um2,16256.1
frp-b1,die_area_um2,17399
frp-b1,excepted_endpoints,1692
frp-b1,exceptions,16
frp-b1,hold_slack_ns,0.008722
frp-b1,max_delays_ns,1.2389
frp-b1,period_ns,0.8889
frp-b1,power_mw,47.5692
frp-b1,setup_slack_ns,0.076631
frp-b1,synth_cells,43660
frp-b1,timed_endpoints,62626
frp-b1,wire_length_um,377121
frp-c0,bench_flits_per_kcycle,1000
frp-c0,bench_link_flits_per_kcycle,1000
frp-c0,bench_trigger_latency_contended_max_cycles,103.21
frp-c0,bench_trigger_latency_len1_cycles,10.98
frp-c0,bench_trigger_latency_len2_cycles,11.98
frp-c0,bench_trigger_latency_len3_cycles,12.99
frp-c0,bench_trigger_latency_len4_cycles,13.99
frp-c0,bench_trigger_latency_len5_cycles,13.99
frp-c0,bench_trigger_latency_max_cycles,13.99
frp-c0,bench_trigger_min_high_cycles,2
frp-c0,bench_trigger_pin_latency_max_cycles,16.12
frp-c0,cell_area_um2,8763.43
frp-c0,core_area_um2,14124.5
frp-c0,die_area_um2,15196.4
frp-c0,excepted_endpoints,1692
frp-c0,exceptions,16
frp-c0,hold_slack_ns,0.007865
frp-c0,max_delays_ns,1.2389
frp-c0,period_ns,0.8889
frp-c0,power_mw,47.9571
frp-c0,setup_slack_ns,0.067658
frp-c0,synth_cells,43681
frp-c0,timed_endpoints,62622
frp-c0,wire_length_um,367075
frp-c0-trial,bench_flits_per_kcycle,1000
frp-c0-trial,bench_link_flits_per_kcycle,1000
frp-c0-trial,bench_trigger_latency_contended_max_cycles,103.21
frp-c0-trial,bench_trigger_latency_len1_cycles,10.98
frp-c0-trial,bench_trigger_latency_len2_cycles,11.98
frp-c0-trial,bench_trigger_latency_len3_cycles,12.99
frp-c0-trial,bench_trigger_latency_len4_cycles,13.99
frp-c0-trial,bench_trigger_latency_len5_cycles,13.99
frp-c0-trial,bench_trigger_latency_max_cycles,13.99
frp-c0-trial,bench_trigger_min_high_cycles,2
frp-c0-trial,bench_trigger_pin_latency_max_cycles,16.12
frp-c0-trial,cell_area_um2,8763.43
frp-c0-trial,core_area_um2,14124.5
frp-c0-trial,die_area_um2,15196.4
frp-c0-trial,excepted_endpoints,1660
frp-c0-trial,exceptions,14
frp-c0-trial,hold_slack_ns,0.007865
frp-c0-trial,max_delays_ns,0.8889
frp-c0-trial,period_ns,0.8889
frp-c0-trial,power_mw,47.9607
frp-c0-trial,setup_slack_ns,0.078376
frp-c0-trial,synth_cells,43742
frp-c0-trial,timed_endpoints,62624
frp-c0-trial,wire_length_um,367151
frp-d0,bench_flits_per_kcycle,1000
frp-d0,bench_link_flits_per_kcycle,1000
frp-d0,bench_trigger_latency_contended_max_cycles,103.21
frp-d0,bench_trigger_latency_len1_cycles,10.98
frp-d0,bench_trigger_latency_len2_cycles,11.98
frp-d0,bench_trigger_latency_len3_cycles,12.99
frp-d0,bench_trigger_latency_len4_cycles,13.99
frp-d0,bench_trigger_latency_len5_cycles,13.99
frp-d0,bench_trigger_latency_max_cycles,13.99
frp-d0,bench_trigger_min_high_cycles,2
frp-d0,bench_trigger_pin_latency_max_cycles,16.12
frp-d0,cell_area_um2,8570.77
frp-d0,core_area_um2,14124.5
frp-d0,die_area_um2,15196.4
frp-d0,excepted_endpoints,1692
frp-d0,exceptions,16
frp-d0,hold_slack_ns,0.005064
frp-d0,max_delays_ns,1.2389
frp-d0,period_ns,0.8889
frp-d0,power_mw,45.4966
frp-d0,setup_slack_ns,0.084289
frp-d0,synth_cells,43208
frp-d0,timed_endpoints,62810
frp-d0,wire_length_um,418412
frp-d0-1g25,bench_flits_per_kcycle,1000
frp-d0-1g25,bench_link_flits_per_kcycle,1000
frp-d0-1g25,bench_trigger_latency_contended_max_cycles,103.22
frp-d0-1g25,bench_trigger_latency_len1_cycles,11
frp-d0-1g25,bench_trigger_latency_len2_cycles,12
frp-d0-1g25,bench_trigger_latency_len3_cycles,13
frp-d0-1g25,bench_trigger_latency_len4_cycles,14
frp-d0-1g25,bench_trigger_latency_len5_cycles,14
frp-d0-1g25,bench_trigger_latency_max_cycles,14
frp-d0-1g25,bench_trigger_min_high_cycles,2
frp-d0-1g25,bench_trigger_pin_latency_max_cycles,16.25
frp-d0-1g25,cell_area_um2,8635.4
frp-d0-1g25,core_area_um2,14124.5
frp-d0-1g25,die_area_um2,15196.4
frp-d0-1g25,excepted_endpoints,1692
frp-d0-1g25,exceptions,16
frp-d0-1g25,hold_slack_ns,0.010057
frp-d0-1g25,max_delays_ns,1.15
frp-d0-1g25,period_ns,0.8
frp-d0-1g25,power_mw,46.6841
frp-d0-1g25,setup_slack_ns,0.041197
frp-d0-1g25,synth_cells,43163
frp-d0-1g25,timed_endpoints,62810
frp-d0-1g25,wire_length_um,383066
frp-d0-1g4,bench_flits_per_kcycle,1000
frp-d0-1g4,bench_link_flits_per_kcycle,1000
frp-d0-1g4,bench_trigger_latency_contended_max_cycles,103.24
frp-d0-1g4,bench_trigger_latency_len1_cycles,10.98
frp-d0-1g4,bench_trigger_latency_len2_cycles,11.88
frp-d0-1g4,bench_trigger_latency_len3_cycles,12.91
frp-d0-1g4,bench_trigger_latency_len4_cycles,13.57
frp-d0-1g4,bench_trigger_latency_len5_cycles,13.93
frp-d0-1g4,bench_trigger_latency_max_cycles,13.93
frp-d0-1g4,bench_trigger_min_high_cycles,2
frp-d0-1g4,bench_trigger_pin_latency_max_cycles,16.33
frp-d0-1g4,cell_area_um2,8603.72
frp-d0-1g4,core_area_um2,14124.5
frp-d0-1g4,die_area_um2,15196.4
frp-d0-1g4,excepted_endpoints,1692
frp-d0-1g4,exceptions,16
frp-d0-1g4,hold_slack_ns,0.010211
frp-d0-1g4,max_delays_ns,1.064
frp-d0-1g4,period_ns,0.714
frp-d0-1g4,power_mw,47.5146
frp-d0-1g4,setup_slack_ns,0.014549
frp-d0-1g4,synth_cells,43149
frp-d0-1g4,timed_endpoints,62810
frp-d0-1g4,wire_length_um,412975
frp-eco1,bench_flits_per_kcycle,1000
frp-eco1,bench_link_flits_per_kcycle,1000
frp-eco1,bench_trigger_latency_contended_max_cycles,103.21
frp-eco1,bench_trigger_latency_len1_cycles,10.98
frp-eco1,bench_trigger_latency_len2_cycles,11.98
frp-eco1,bench_trigger_latency_len3_cycles,12.99
frp-eco1,bench_trigger_latency_len4_cycles,13.99
frp-eco1,bench_trigger_latency_len5_cycles,13.99
frp-eco1,bench_trigger_latency_max_cycles,13.99
frp-eco1,bench_trigger_min_high_cycles,2
frp-eco1,bench_trigger_pin_latency_max_cycles,16.12
frp-eco1,cell_area_um2,8613.51
frp-eco1,core_area_um2,16256.1
frp-eco1,die_area_um2,17399
frp-eco1,excepted_endpoints,1692
frp-eco1,exceptions,16
frp-eco1,hold_slack_ns,0.009704
frp-eco1,max_delays_ns,1.2389
frp-eco1,period_ns,0.8889
frp-eco1,power_mw,51.2086
frp-eco1,setup_slack_ns,0.101347
frp-eco1,synth_cells,46053
frp-eco1,timed_endpoints,62002
frp-eco1,wire_length_um,393900
frp-lp,bench_flits_per_kcycle,1000
frp-lp,bench_link_flits_per_kcycle,1000
frp-lp,bench_trigger_latency_contended_max_cycles,103.21
frp-lp,bench_trigger_latency_len1_cycles,10.98
frp-lp,bench_trigger_latency_len2_cycles,11.98
frp-lp,bench_trigger_latency_len3_cycles,12.99
frp-lp,bench_trigger_latency_len4_cycles,13.99
frp-lp,bench_trigger_latency_len5_cycles,13.99
frp-lp,bench_trigger_latency_max_cycles,13.99
frp-lp,bench_trigger_min_high_cycles,2
frp-lp,bench_trigger_pin_latency_max_cycles,16.12
frp-lp,cell_area_um2,8568.14
frp-lp,core_area_um2,16256.1
frp-lp,die_area_um2,17399
frp-lp,excepted_endpoints,1692
frp-lp,exceptions,16
frp-lp,hold_slack_ns,0.008636
frp-lp,max_delays_ns,1.2389
frp-lp,period_ns,0.8889
frp-lp,power_mw,47.8794
frp-lp,setup_slack_ns,0.07629
frp-lp,synth_cells,43661
frp-lp,timed_endpoints,62624
frp-lp,wire_length_um,383338
