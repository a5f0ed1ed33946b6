name,figure,value
whitney_gmp,bench_latency_cycles,22
whitney_gmp,bench_latency_spread_cycles,0
whitney_gmp,bench_throughput_gbps,128
whitney_gmp,cell_area_um2,6856.06
whitney_gmp,core_area_um2,27528.7
whitney_gmp,die_area_um2,28993.3
whitney_gmp,excepted_endpoints,136
whitney_gmp,exceptions,7
whitney_gmp,hold_slack_ns,0.010061
whitney_gmp,max_delays_ns,1
whitney_gmp,period_ns,1
whitney_gmp,power_mw,56.3757
whitney_gmp,setup_slack_ns,0.062086
whitney_gmp,synth_cells,38469
whitney_gmp,timed_endpoints,40410
whitney_gmp,wire_length_um,333284
whitney_gmp_eco,bench_latency_cycles,22
whitney_gmp_eco,bench_latency_spread_cycles,0
whitney_gmp_eco,bench_throughput_gbps,128
whitney_gmp_eco,cell_area_um2,6856.06
whitney_gmp_eco,core_area_um2,27528.7
whitney_gmp_eco,die_area_um2,28993.3
whitney_gmp_eco,excepted_endpoints,136
whitney_gmp_eco,exceptions,7
whitney_gmp_eco,hold_slack_ns,0.010061
whitney_gmp_eco,max_delays_ns,1
whitney_gmp_eco,period_ns,1
whitney_gmp_eco,power_mw,56.3774
whitney_gmp_eco,setup_slack_ns,0.062045
whitney_gmp_eco,synth_cells,38249
whitney_gmp_eco,timed_endpoints,40410
whitney_gmp_eco,wire_length_um,334300
