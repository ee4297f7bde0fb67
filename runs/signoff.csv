name,figure,value
tpr,bench_cycles,4542
tpr,bench_intake_to_port_cycles,13
tpr,bench_unsplit_patches_per_kcycle,2000
tpr,bench_workload_window_end_ns,5187
tpr,bench_workload_window_start_ns,483
tpr,cell_area_um2,9748.7
tpr,core_area_um2,32352.2
tpr,die_area_um2,33939
tpr,excepted_endpoints,0
tpr,exceptions,2
tpr,hold_slack_ns,0.001726
tpr,period_ns,1.176
tpr,power_mw,137.65
tpr,setup_slack_ns,-0.014334
tpr,synth_cells,56146
tpr,timed_endpoints,47022
tpr,wire_length_um,599467
