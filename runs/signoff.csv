name,figure,value
kmte_cluster,bench_active_end_ns,16868.9
kmte_cluster,bench_active_start_ns,19.3
kmte_cluster,bench_cycles,17869
kmte_cluster,bench_macs_per_cycle,97.48
kmte_cluster,cell_area_um2,5612.91
kmte_cluster,core_area_um2,159564
kmte_cluster,die_area_um2,160197
kmte_cluster,excepted_endpoints,0
kmte_cluster,exceptions,3
kmte_cluster,hold_slack_ns,0.015069
kmte_cluster,period_ns,0.943
kmte_cluster,power_mw,637.475
kmte_cluster,setup_slack_ns,0
kmte_cluster,synth_cells,18174
kmte_cluster,timed_endpoints,46974
kmte_cluster,wire_length_um,527990
kmte_tile,bench_active_end_ns,16868.9
kmte_tile,bench_active_start_ns,19.3
kmte_tile,bench_cycles,17869
kmte_tile,bench_macs_per_cycle,97.48
kmte_tile,cell_area_um2,5818.59
kmte_tile,core_area_um2,14893.8
kmte_tile,die_area_um2,15966.8
kmte_tile,excepted_endpoints,0
kmte_tile,exceptions,3
kmte_tile,hold_slack_ns,0.016223
kmte_tile,period_ns,0.943
kmte_tile,power_mw,78.8477
kmte_tile,setup_slack_ns,0.026421
kmte_tile,synth_cells,31523
kmte_tile,timed_endpoints,44496
kmte_tile,wire_length_um,180306
