name,figure,value
crfd,bench_cycles,25396
crfd,bench_cycles_per_timestep,24.801
crfd,bench_cycles_per_timestep_beat_order,36.767
crfd,bench_cycles_per_timestep_no_upstream,24.794
crfd,bench_workload_from_ns,12.5
crfd,bench_workload_to_ns,25408.5
crfd,cell_area_um2,13709.2
crfd,core_area_um2,51097.7
crfd,die_area_um2,53187.8
crfd,excepted_endpoints,0
crfd,exceptions,2
crfd,hold_slack_ns,0.013299
crfd,period_ns,1
crfd,power_mw,52.6681
crfd,setup_slack_ns,0.044794
crfd,synth_cells,68354
crfd,timed_endpoints,78144
crfd,wire_length_um,912333
crfd16,bench_cycles,13121
crfd16,bench_cycles_per_timestep,12.813
crfd16,bench_cycles_per_timestep_beat_order,24.777
crfd16,bench_cycles_per_timestep_no_upstream,12.808
crfd16,bench_workload_from_ns,12.5
crfd16,bench_workload_to_ns,13133.5
crfd16,cell_area_um2,15203.3
crfd16,core_area_um2,56607.4
crfd16,die_area_um2,58806.5
crfd16,excepted_endpoints,0
crfd16,exceptions,2
crfd16,hold_slack_ns,0.00751
crfd16,period_ns,1
crfd16,power_mw,72.7562
crfd16,setup_slack_ns,0.047325
crfd16,synth_cells,88434
crfd16,timed_endpoints,82924
crfd16,wire_length_um,881445
crfd16_eco1,bench_cycles,13121
crfd16_eco1,bench_cycles_per_timestep,12.813
crfd16_eco1,bench_cycles_per_timestep_beat_order,24.777
crfd16_eco1,bench_cycles_per_timestep_no_upstream,12.808
crfd16_eco1,bench_workload_from_ns,12.5
crfd16_eco1,bench_workload_to_ns,13133.5
crfd16_eco1,cell_area_um2,15226.2
crfd16_eco1,core_area_um2,56607.4
crfd16_eco1,die_area_um2,58806.5
crfd16_eco1,excepted_endpoints,0
crfd16_eco1,exceptions,2
crfd16_eco1,hold_slack_ns,0.00751
crfd16_eco1,period_ns,1
crfd16_eco1,power_mw,72.7956
crfd16_eco1,setup_slack_ns,0.047325
crfd16_eco1,synth_cells,88821
crfd16_eco1,timed_endpoints,83012
crfd16_eco1,wire_length_um,884512
crfd16b,bench_cycles,13121
crfd16b,bench_cycles_per_timestep,12.813
crfd16b,bench_cycles_per_timestep_beat_order,24.777
crfd16b,bench_cycles_per_timestep_no_upstream,12.808
crfd16b,bench_workload_from_ns,12.5
crfd16b,bench_workload_to_ns,13133.5
crfd16b,cell_area_um2,15362.6
crfd16b,core_area_um2,56607.4
crfd16b,die_area_um2,58806.5
crfd16b,excepted_endpoints,0
crfd16b,exceptions,2
crfd16b,hold_slack_ns,0.007558
crfd16b,period_ns,1
crfd16b,power_mw,73.1969
crfd16b,setup_slack_ns,0.039763
crfd16b,synth_cells,88821
crfd16b,timed_endpoints,83210
crfd16b,wire_length_um,872108
crfd16b_eco2,bench_cycles,13121
crfd16b_eco2,bench_cycles_per_timestep,12.813
crfd16b_eco2,bench_cycles_per_timestep_beat_order,24.777
crfd16b_eco2,bench_cycles_per_timestep_no_upstream,12.808
crfd16b_eco2,bench_workload_from_ns,12.5
crfd16b_eco2,bench_workload_to_ns,13133.5
crfd16b_eco2,cell_area_um2,15362.6
crfd16b_eco2,core_area_um2,56607.4
crfd16b_eco2,die_area_um2,58806.5
crfd16b_eco2,excepted_endpoints,0
crfd16b_eco2,exceptions,2
crfd16b_eco2,hold_slack_ns,0.007467
crfd16b_eco2,period_ns,1
crfd16b_eco2,power_mw,73.1969
crfd16b_eco2,setup_slack_ns,0.039763
crfd16b_eco2,synth_cells,88823
crfd16b_eco2,timed_endpoints,83212
crfd16b_eco2,wire_length_um,872153
crfd16c,bench_cycles,13121
crfd16c,bench_cycles_per_timestep,12.813
crfd16c,bench_cycles_per_timestep_beat_order,24.777
crfd16c,bench_cycles_per_timestep_no_upstream,12.808
crfd16c,bench_workload_from_ns,12.5
crfd16c,bench_workload_to_ns,13133.5
crfd16c,cell_area_um2,15376.5
crfd16c,core_area_um2,56607.4
crfd16c,die_area_um2,58806.5
crfd16c,energy_per_timestep_pj,808.408
crfd16c,excepted_endpoints,0
crfd16c,exceptions,2
crfd16c,hold_slack_ns,0.008167
crfd16c,period_ns,1
crfd16c,power_mw,63.0928
crfd16c,setup_slack_ns,0.033366
crfd16c,synth_cells,87289
crfd16c,timed_endpoints,83374
crfd16c,wire_length_um,937544
crfd16d,bench_cycles,13121
crfd16d,bench_cycles_per_timestep,12.813
crfd16d,bench_cycles_per_timestep_beat_order,24.777
crfd16d,bench_cycles_per_timestep_no_upstream,12.808
crfd16d,bench_workload_from_ns,12.5
crfd16d,bench_workload_to_ns,13133.5
crfd16d,cell_area_um2,15373.1
crfd16d,core_area_um2,46376.1
crfd16d,die_area_um2,48372.9
crfd16d,energy_per_timestep_pj,807.374
crfd16d,excepted_endpoints,0
crfd16d,exceptions,2
crfd16d,hold_slack_ns,0.00784
crfd16d,period_ns,1
crfd16d,power_mw,63.7811
crfd16d,setup_slack_ns,0.03674
crfd16d,synth_cells,87322
crfd16d,timed_endpoints,83330
crfd16d,wire_length_um,972545
crfd_eco1,bench_cycles,25396
crfd_eco1,bench_cycles_per_timestep,24.801
crfd_eco1,bench_cycles_per_timestep_beat_order,36.767
crfd_eco1,bench_cycles_per_timestep_no_upstream,24.794
crfd_eco1,bench_workload_from_ns,12.5
crfd_eco1,bench_workload_to_ns,25408.5
crfd_eco1,cell_area_um2,13733.2
crfd_eco1,core_area_um2,51097.7
crfd_eco1,die_area_um2,53187.8
crfd_eco1,excepted_endpoints,0
crfd_eco1,exceptions,2
crfd_eco1,hold_slack_ns,0.013299
crfd_eco1,period_ns,1
crfd_eco1,power_mw,52.7107
crfd_eco1,setup_slack_ns,0.044794
crfd_eco1,synth_cells,68363
crfd_eco1,timed_endpoints,78232
crfd_eco1,wire_length_um,915231
