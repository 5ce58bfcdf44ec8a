name,figure,value
fpk,bench_cycles,4492
fpk,bench_idle_end_ns,1609.4
fpk,bench_idle_start_ns,276
fpk,bench_link_rate_tx_cycles_per_flit,4.5
fpk,bench_rx_cycles_per_flit,4
fpk,bench_rx_latency_max,13
fpk,bench_tx_cycles_per_flit,4
fpk,bench_tx_latency_max,8
fpk,bench_workload_end_ns,3902.8
fpk,bench_workload_start_ns,342.7
fpk,cell_area_um2,14657.6
fpk,core_area_um2,42578.3
fpk,die_area_um2,44416.5
fpk,excepted_endpoints,464
fpk,exceptions,25
fpk,hold_slack_ns,0.00634
fpk,max_delays_ns,10.8889
fpk,period_ns,0.8889
fpk,power_mw,136.96
fpk,setup_slack_ns,-0.044996
fpk,synth_cells,80188
fpk,timed_endpoints,98061
fpk,wire_length_um,1.28605e+06
