name,figure,value
ivfs_group,bench_list_cycles,1048
ivfs_group,bench_scan_cycles,8591
ivfs_group,bench_workload_end_ns,10756
ivfs_group,bench_workload_start_ns,1808
ivfs_group,cell_area_um2,15675.3
ivfs_group,core_area_um2,61195.8
ivfs_group,die_area_um2,62586.7
ivfs_group,excepted_endpoints,16
ivfs_group,exceptions,4
ivfs_group,hold_slack_ns,0.006183
ivfs_group,period_ns,0.833
ivfs_group,power_mw,261.426
ivfs_group,setup_slack_ns,0.024079
ivfs_group,synth_cells,86297
ivfs_group,timed_endpoints,133204
ivfs_group,wire_length_um,977255
ivfs_top,bench_list_cycles,1048
ivfs_top,bench_scan_cycles,8591
ivfs_top,bench_workload_end_ns,10756
ivfs_top,bench_workload_start_ns,1808
ivfs_top,cell_area_um2,7853.97
ivfs_top,core_area_um2,361991
ivfs_top,die_area_um2,361991
ivfs_top,excepted_endpoints,254
ivfs_top,exceptions,11
ivfs_top,hold_slack_ns,0.01127
ivfs_top,max_delays_ns,0.833
ivfs_top,period_ns,0.833
ivfs_top,power_mw,1190.68
ivfs_top,setup_slack_ns,0.022904
ivfs_top,synth_cells,32104
ivfs_top,timed_endpoints,61682
ivfs_top,wire_length_um,1.25186e+06
