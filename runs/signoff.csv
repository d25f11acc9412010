name,figure,value
kmte_cluster,bench_active_end_ns,16868.9
kmte_cluster,bench_active_start_ns,19.3
kmte_cluster,bench_cycles,17869
kmte_cluster,bench_macs_per_cycle,97.48
kmte_cluster,cell_area_um2,5004.96
kmte_cluster,core_area_um2,164486
kmte_cluster,die_area_um2,165127
kmte_cluster,excepted_endpoints,0
kmte_cluster,exceptions,3
kmte_cluster,hold_slack_ns,0.009154
kmte_cluster,period_ns,0.943
kmte_cluster,power_mw,638.94
kmte_cluster,setup_slack_ns,0
kmte_cluster,synth_cells,21251
kmte_cluster,timed_endpoints,46974
kmte_cluster,wire_length_um,527991
kmte_tile,bench_active_end_ns,16868.9
kmte_tile,bench_active_start_ns,19.3
kmte_tile,bench_cycles,17869
kmte_tile,bench_macs_per_cycle,97.48
kmte_tile,cell_area_um2,5824.37
kmte_tile,core_area_um2,15425.6
kmte_tile,die_area_um2,16517.4
kmte_tile,excepted_endpoints,0
kmte_tile,exceptions,3
kmte_tile,hold_slack_ns,0.017065
kmte_tile,period_ns,0.943
kmte_tile,power_mw,78.8918
kmte_tile,setup_slack_ns,0.012598
kmte_tile,synth_cells,31280
kmte_tile,timed_endpoints,44496
kmte_tile,wire_length_um,177822
