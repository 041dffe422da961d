name,figure,value
seq,bench_bundles_per_cycle,1
seq,bench_fetch_latency_cycles,4
seq,bench_fetch_latency_spread_cycles,0
seq,bench_semaphore_wake_cycles,5
seq,cell_area_um2,13645.4
seq,core_area_um2,45791.5
seq,die_area_um2,47675
seq,excepted_endpoints,8
seq,exceptions,6
seq,hold_slack_ns,0.008821
seq,max_delays_ns,11.176
seq,period_ns,1.176
seq,power_mw,96.8903
seq,setup_slack_ns,0.015007
seq,synth_cells,83437
seq,timed_endpoints,64872
seq,wire_length_um,808622
