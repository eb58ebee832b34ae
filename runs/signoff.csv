name,figure,value
issue_partition,bench_idle_end_ns,1594.8
issue_partition,bench_idle_start_ns,684.8
issue_partition,bench_issue_rows_per_cycle,0.9995
issue_partition,bench_pop_rows_per_cycle,0.3333
issue_partition,bench_workload_end_ns,2311.9
issue_partition,bench_workload_start_ns,491.9
issue_partition,cell_area_um2,13633.5
issue_partition,core_area_um2,58629.8
issue_partition,die_area_um2,58629.8
issue_partition,excepted_endpoints,32
issue_partition,exceptions,4
issue_partition,hold_slack_ns,-0.024838
issue_partition,period_ns,0.909
issue_partition,power_mw,90.9459
issue_partition,setup_slack_ns,-0.018309
issue_partition,synth_cells,57211
issue_partition,timed_endpoints,98014
issue_partition,wire_length_um,1.9151e+06
