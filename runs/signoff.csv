name,figure,value
kochab_pwc,bench_evict_requests_per_cycle,0.507
kochab_pwc,bench_hit_gbps,70.4
kochab_pwc,bench_read_hit_latency_cycles,7
kochab_pwc,bench_workload_gbps,54.05
kochab_pwc,cell_area_um2,21000.4
kochab_pwc,core_area_um2,60384
kochab_pwc,die_area_um2,62638.2
kochab_pwc,excepted_endpoints,4124
kochab_pwc,exceptions,11
kochab_pwc,hold_slack_ns,0.001303
kochab_pwc,max_delays_ns,12.7273
kochab_pwc,period_ns,0.90909
kochab_pwc,power_mw,126.114
kochab_pwc,setup_slack_ns,-0.058539
kochab_pwc,synth_cells,108171
kochab_pwc,timed_endpoints,119184
kochab_pwc,wire_length_um,1.48461e+06
