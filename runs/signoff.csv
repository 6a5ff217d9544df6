name,figure,value
wcg,bench_idle_end_ns,56678
wcg,bench_idle_start_ns,36678
wcg,bench_partial_end_ns,88314
wcg,bench_partial_start_ns,25829
wcg,bench_set_cycles,4625
wcg,bench_workload_end_ns,83610
wcg,bench_workload_start_ns,25832
wcg,cell_area_um2,15132.4
wcg,core_area_um2,47738
wcg,die_area_um2,48706.8
wcg,excepted_endpoints,616
wcg,exceptions,14
wcg,hold_slack_ns,0.003622
wcg,max_delays_ns,1.01725
wcg,period_ns,1.01725
wcg,power_mw,43.3382
wcg,setup_slack_ns,0.005576
wcg,synth_cells,98545
wcg,timed_endpoints,58524
wcg,wire_length_um,703576
