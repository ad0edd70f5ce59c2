name,figure,value
ivfs_group,bench_list_cycles,1048
ivfs_group,bench_scan_cycles,8591
ivfs_group,bench_workload_end_ns,10756
ivfs_group,bench_workload_start_ns,1808
ivfs_group,cell_area_um2,15666
ivfs_group,core_area_um2,61195.8
ivfs_group,die_area_um2,62586.7
ivfs_group,excepted_endpoints,16
ivfs_group,exceptions,4
ivfs_group,hold_slack_ns,0.006742
ivfs_group,period_ns,0.833
ivfs_group,power_mw,261.401
ivfs_group,setup_slack_ns,0.013671
ivfs_group,synth_cells,86297
ivfs_group,timed_endpoints,133204
ivfs_group,wire_length_um,973984
ivfs_top,bench_list_cycles,1048
ivfs_top,bench_scan_cycles,8591
ivfs_top,bench_workload_end_ns,10756
ivfs_top,bench_workload_start_ns,1808
ivfs_top,cell_area_um2,7669.74
ivfs_top,core_area_um2,361991
ivfs_top,die_area_um2,361991
ivfs_top,excepted_endpoints,402
ivfs_top,exceptions,16
ivfs_top,hold_slack_ns,0.005573
ivfs_top,max_delays_ns,0.833
ivfs_top,period_ns,0.833
ivfs_top,power_mw,1190.45
ivfs_top,setup_slack_ns,0.020017
ivfs_top,synth_cells,32063
ivfs_top,timed_endpoints,50963
ivfs_top,wire_length_um,1.25177e+06
ivfs_top-eco,bench_list_cycles,1048
ivfs_top-eco,bench_scan_cycles,8591
ivfs_top-eco,bench_workload_end_ns,10756
ivfs_top-eco,bench_workload_start_ns,1808
ivfs_top-eco,cell_area_um2,7671.6
ivfs_top-eco,core_area_um2,361991
ivfs_top-eco,die_area_um2,361991
ivfs_top-eco,excepted_endpoints,402
ivfs_top-eco,exceptions,16
ivfs_top-eco,hold_slack_ns,0.00544
ivfs_top-eco,max_delays_ns,0.833
ivfs_top-eco,period_ns,0.833
ivfs_top-eco,power_mw,1190.45
ivfs_top-eco,setup_slack_ns,0.01968
ivfs_top-eco,synth_cells,32164
ivfs_top-eco,timed_endpoints,53538
ivfs_top-eco,wire_length_um,1.25269e+06
