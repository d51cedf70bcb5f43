name,figure,value
crfd,bench_cycles,25385
crfd,bench_cycles_per_timestep,24.79
crfd,bench_workload_from_ns,10.5
crfd,bench_workload_to_ns,25395.5
crfd,cell_area_um2,13574
crfd,core_area_um2,51097.7
crfd,die_area_um2,53187.8
crfd,excepted_endpoints,0
crfd,exceptions,2
crfd,hold_slack_ns,0.00139
crfd,period_ns,1
crfd,power_mw,51.7346
crfd,setup_slack_ns,0.05396
crfd,synth_cells,68354
crfd,timed_endpoints,78144
crfd,wire_length_um,919445
