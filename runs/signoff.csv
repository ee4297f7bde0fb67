name,figure,value
tpr,bench_cycles,4542
tpr,bench_intake_to_port_cycles,13
tpr,bench_unsplit_patches_per_kcycle,2000
tpr,bench_workload_window_end_ns,5187
tpr,bench_workload_window_start_ns,483
tpr,cell_area_um2,9426.98
tpr,core_area_um2,32352.2
tpr,die_area_um2,33939
tpr,excepted_endpoints,0
tpr,exceptions,2
tpr,hold_slack_ns,0.006703
tpr,period_ns,1.176
tpr,power_mw,137.436
tpr,setup_slack_ns,0.015648
tpr,synth_cells,56147
tpr,timed_endpoints,47660
tpr,wire_length_um,601010
tpr_wb,bench_cycles,9514
tpr_wb,bench_intake_to_port_cycles,13
tpr_wb,bench_unsplit_patches_per_kcycle,2000
tpr_wb,bench_weighted_unsplit_patches_per_kcycle,2000
tpr_wb,bench_workload_window_end_ns,5187
tpr_wb,bench_workload_window_start_ns,483
tpr_wb,cell_area_um2,11753.3
tpr_wb,core_area_um2,32352.2
tpr_wb,die_area_um2,33939
tpr_wb,excepted_endpoints,0
tpr_wb,exceptions,2
tpr_wb,hold_slack_ns,0.007054
tpr_wb,period_ns,1.176
tpr_wb,power_mw,139.653
tpr_wb,setup_slack_ns,0.004609
tpr_wb,synth_cells,75834
tpr_wb,timed_endpoints,49484
tpr_wb,wire_length_um,717187
