name,figure,value
ivfs_group,bench_list_cycles,1077
ivfs_group,bench_scan_cycles,7302
ivfs_group,bench_workload_end_ns,9681
ivfs_group,bench_workload_start_ns,1808
ivfs_group,cell_area_um2,17611.5
ivfs_group,core_area_um2,61195.8
ivfs_group,die_area_um2,62586.7
ivfs_group,excepted_endpoints,16
ivfs_group,exceptions,4
ivfs_group,hold_slack_ns,0.00915
ivfs_group,period_ns,0.833
ivfs_group,power_mw,270.973
ivfs_group,setup_slack_ns,0.017491
ivfs_group,synth_cells,94210
ivfs_group,timed_endpoints,154024
ivfs_group,wire_length_um,942368
ivfs_top,bench_list_cycles,1077
ivfs_top,bench_scan_cycles,7302
ivfs_top,bench_workload_end_ns,9681
ivfs_top,bench_workload_start_ns,1808
ivfs_top,cell_area_um2,7431.43
ivfs_top,core_area_um2,361991
ivfs_top,die_area_um2,361991
ivfs_top,excepted_endpoints,254
ivfs_top,exceptions,11
ivfs_top,hold_slack_ns,0.008419
ivfs_top,max_delays_ns,0.833
ivfs_top,period_ns,0.833
ivfs_top,power_mw,1190.01
ivfs_top,setup_slack_ns,0.026784
ivfs_top,synth_cells,31590
ivfs_top,timed_endpoints,61682
ivfs_top,wire_length_um,1.21889e+06
