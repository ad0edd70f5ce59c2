name,figure,value
ivfs_group,bench_list_cycles,1073
ivfs_group,bench_scan_cycles,8598
ivfs_group,bench_workload_end_ns,10761
ivfs_group,bench_workload_start_ns,1807
ivfs_group,cell_area_um2,15881.1
ivfs_group,core_area_um2,62341.7
ivfs_group,die_area_um2,63741.4
ivfs_group,excepted_endpoints,16
ivfs_group,exceptions,4
ivfs_group,hold_slack_ns,0.008262
ivfs_group,period_ns,0.833
ivfs_group,power_mw,262.092
ivfs_group,setup_slack_ns,0.022955
ivfs_group,synth_cells,86297
ivfs_group,timed_endpoints,107472
ivfs_group,wire_length_um,976182
ivfs_top,bench_list_cycles,1073
ivfs_top,bench_scan_cycles,8598
ivfs_top,bench_workload_end_ns,10761
ivfs_top,bench_workload_start_ns,1807
ivfs_top,cell_area_um2,6972.14
ivfs_top,core_area_um2,361991
ivfs_top,die_area_um2,361991
ivfs_top,excepted_endpoints,394
ivfs_top,exceptions,16
ivfs_top,hold_slack_ns,0.009937
ivfs_top,max_delays_ns,0.833
ivfs_top,period_ns,0.833
ivfs_top,power_mw,1179.04
ivfs_top,setup_slack_ns,0.008191
ivfs_top,synth_cells,31381
ivfs_top,timed_endpoints,48791
ivfs_top,wire_length_um,1.18877e+06
