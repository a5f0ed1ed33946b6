name,figure,value
whitney_gmp,bench_latency_cycles,22
whitney_gmp,bench_latency_spread_cycles,0
whitney_gmp,bench_throughput_gbps,128
whitney_gmp,cell_area_um2,6849.7
whitney_gmp,core_area_um2,27528.7
whitney_gmp,die_area_um2,28993.3
whitney_gmp,excepted_endpoints,136
whitney_gmp,exceptions,7
whitney_gmp,hold_slack_ns,0.010009
whitney_gmp,max_delays_ns,1
whitney_gmp,period_ns,1
whitney_gmp,power_mw,56.1577
whitney_gmp,setup_slack_ns,0.056826
whitney_gmp,synth_cells,38709
whitney_gmp,timed_endpoints,40498
whitney_gmp,wire_length_um,320023
whitney_gmp_1100mhz,bench_latency_cycles,22
whitney_gmp_1100mhz,bench_latency_spread_cycles,0
whitney_gmp_1100mhz,bench_throughput_gbps,140.81
whitney_gmp_1100mhz,cell_area_um2,6849.7
whitney_gmp_1100mhz,core_area_um2,27528.7
whitney_gmp_1100mhz,die_area_um2,28993.3
whitney_gmp_1100mhz,excepted_endpoints,136
whitney_gmp_1100mhz,exceptions,7
whitney_gmp_1100mhz,hold_slack_ns,0.010009
whitney_gmp_1100mhz,max_delays_ns,0.909
whitney_gmp_1100mhz,period_ns,0.909
whitney_gmp_1100mhz,power_mw,61.5423
whitney_gmp_1100mhz,setup_slack_ns,0.013146
whitney_gmp_1100mhz,synth_cells,38709
whitney_gmp_1100mhz,timed_endpoints,40498
whitney_gmp_1100mhz,wire_length_um,320023
whitney_gmp_1100mhz_eco,bench_latency_cycles,22
whitney_gmp_1100mhz_eco,bench_latency_spread_cycles,0
whitney_gmp_1100mhz_eco,bench_throughput_gbps,140.81
whitney_gmp_1100mhz_eco,cell_area_um2,6885.99
whitney_gmp_1100mhz_eco,core_area_um2,27528.7
whitney_gmp_1100mhz_eco,die_area_um2,28993.3
whitney_gmp_1100mhz_eco,excepted_endpoints,136
whitney_gmp_1100mhz_eco,exceptions,7
whitney_gmp_1100mhz_eco,hold_slack_ns,0.009472
whitney_gmp_1100mhz_eco,max_delays_ns,0.909
whitney_gmp_1100mhz_eco,period_ns,0.909
whitney_gmp_1100mhz_eco,power_mw,61.8311
whitney_gmp_1100mhz_eco,setup_slack_ns,0.005719
whitney_gmp_1100mhz_eco,synth_cells,38607
whitney_gmp_1100mhz_eco,timed_endpoints,40410
whitney_gmp_1100mhz_eco,wire_length_um,324662
whitney_gmp_b,bench_latency_cycles,22
whitney_gmp_b,bench_latency_spread_cycles,0
whitney_gmp_b,bench_throughput_gbps,128
whitney_gmp_b,cell_area_um2,6872.97
whitney_gmp_b,core_area_um2,27528.7
whitney_gmp_b,die_area_um2,28993.3
whitney_gmp_b,excepted_endpoints,136
whitney_gmp_b,exceptions,7
whitney_gmp_b,hold_slack_ns,0.010218
whitney_gmp_b,max_delays_ns,1
whitney_gmp_b,period_ns,1
whitney_gmp_b,power_mw,56.2102
whitney_gmp_b,setup_slack_ns,0.062279
whitney_gmp_b,synth_cells,38617
whitney_gmp_b,timed_endpoints,40418
whitney_gmp_b,wire_length_um,327232
whitney_gmp_b_1100mhz,bench_latency_cycles,22
whitney_gmp_b_1100mhz,bench_latency_spread_cycles,0
whitney_gmp_b_1100mhz,bench_throughput_gbps,140.81
whitney_gmp_b_1100mhz,cell_area_um2,6872.97
whitney_gmp_b_1100mhz,core_area_um2,27528.7
whitney_gmp_b_1100mhz,die_area_um2,28993.3
whitney_gmp_b_1100mhz,excepted_endpoints,136
whitney_gmp_b_1100mhz,exceptions,7
whitney_gmp_b_1100mhz,hold_slack_ns,0.010218
whitney_gmp_b_1100mhz,max_delays_ns,0.909
whitney_gmp_b_1100mhz,period_ns,0.909
whitney_gmp_b_1100mhz,power_mw,61.6508
whitney_gmp_b_1100mhz,setup_slack_ns,0.018599
whitney_gmp_b_1100mhz,synth_cells,38617
whitney_gmp_b_1100mhz,timed_endpoints,40418
whitney_gmp_b_1100mhz,wire_length_um,327232
whitney_gmp_b_1100mhz_eco,bench_latency_cycles,22
whitney_gmp_b_1100mhz_eco,bench_latency_spread_cycles,0
whitney_gmp_b_1100mhz_eco,bench_throughput_gbps,140.81
whitney_gmp_b_1100mhz_eco,cell_area_um2,6847.66
whitney_gmp_b_1100mhz_eco,core_area_um2,27528.7
whitney_gmp_b_1100mhz_eco,die_area_um2,28993.3
whitney_gmp_b_1100mhz_eco,excepted_endpoints,136
whitney_gmp_b_1100mhz_eco,exceptions,7
whitney_gmp_b_1100mhz_eco,hold_slack_ns,0.009636
whitney_gmp_b_1100mhz_eco,max_delays_ns,0.909
whitney_gmp_b_1100mhz_eco,period_ns,0.909
whitney_gmp_b_1100mhz_eco,power_mw,61.2537
whitney_gmp_b_1100mhz_eco,setup_slack_ns,0.000431
whitney_gmp_b_1100mhz_eco,synth_cells,38389
whitney_gmp_b_1100mhz_eco,timed_endpoints,40330
whitney_gmp_b_1100mhz_eco,wire_length_um,339425
whitney_gmp_b_eco,bench_latency_cycles,22
whitney_gmp_b_eco,bench_latency_spread_cycles,0
whitney_gmp_b_eco,bench_throughput_gbps,128
whitney_gmp_b_eco,cell_area_um2,6847.66
whitney_gmp_b_eco,core_area_um2,27528.7
whitney_gmp_b_eco,die_area_um2,28993.3
whitney_gmp_b_eco,excepted_endpoints,136
whitney_gmp_b_eco,exceptions,7
whitney_gmp_b_eco,hold_slack_ns,0.009636
whitney_gmp_b_eco,max_delays_ns,1
whitney_gmp_b_eco,period_ns,1
whitney_gmp_b_eco,power_mw,55.8491
whitney_gmp_b_eco,setup_slack_ns,0.062821
whitney_gmp_b_eco,synth_cells,38389
whitney_gmp_b_eco,timed_endpoints,40330
whitney_gmp_b_eco,wire_length_um,339425
whitney_gmp_b_keep,bench_latency_cycles,22
whitney_gmp_b_keep,bench_latency_spread_cycles,0
whitney_gmp_b_keep,bench_throughput_gbps,128
whitney_gmp_b_keep,cell_area_um2,6847.66
whitney_gmp_b_keep,core_area_um2,27528.7
whitney_gmp_b_keep,die_area_um2,28993.3
whitney_gmp_b_keep,excepted_endpoints,136
whitney_gmp_b_keep,exceptions,7
whitney_gmp_b_keep,hold_slack_ns,0.009636
whitney_gmp_b_keep,max_delays_ns,1
whitney_gmp_b_keep,period_ns,1
whitney_gmp_b_keep,power_mw,55.8491
whitney_gmp_b_keep,setup_slack_ns,0.062821
whitney_gmp_b_keep,synth_cells,38389
whitney_gmp_b_keep,timed_endpoints,40330
whitney_gmp_b_keep,wire_length_um,339425
whitney_gmp_eco,bench_latency_cycles,22
whitney_gmp_eco,bench_latency_spread_cycles,0
whitney_gmp_eco,bench_throughput_gbps,128
whitney_gmp_eco,cell_area_um2,6885.99
whitney_gmp_eco,core_area_um2,27528.7
whitney_gmp_eco,die_area_um2,28993.3
whitney_gmp_eco,excepted_endpoints,136
whitney_gmp_eco,exceptions,7
whitney_gmp_eco,hold_slack_ns,0.009472
whitney_gmp_eco,max_delays_ns,1
whitney_gmp_eco,period_ns,1
whitney_gmp_eco,power_mw,56.4206
whitney_gmp_eco,setup_slack_ns,0.064778
whitney_gmp_eco,synth_cells,38607
whitney_gmp_eco,timed_endpoints,40410
whitney_gmp_eco,wire_length_um,324662
whitney_gmp_keep,bench_latency_cycles,22
whitney_gmp_keep,bench_latency_spread_cycles,0
whitney_gmp_keep,bench_throughput_gbps,128
whitney_gmp_keep,cell_area_um2,6885.99
whitney_gmp_keep,core_area_um2,27528.7
whitney_gmp_keep,die_area_um2,28993.3
whitney_gmp_keep,excepted_endpoints,136
whitney_gmp_keep,exceptions,7
whitney_gmp_keep,hold_slack_ns,0.009472
whitney_gmp_keep,max_delays_ns,1
whitney_gmp_keep,period_ns,1
whitney_gmp_keep,power_mw,56.4206
whitney_gmp_keep,setup_slack_ns,0.064778
whitney_gmp_keep,synth_cells,38607
whitney_gmp_keep,timed_endpoints,40410
whitney_gmp_keep,wire_length_um,324662
