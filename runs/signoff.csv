name,figure,value
angolar_isu,bench_idle_end_ns,1594.8
angolar_isu,bench_idle_start_ns,684.8
angolar_isu,bench_issue_rows_per_cycle,0.9995
angolar_isu,bench_pop_rows_per_cycle,0.3333
angolar_isu,bench_workload_end_ns,2311.9
angolar_isu,bench_workload_start_ns,491.9
angolar_isu,cell_area_um2,11014.4
angolar_isu,core_area_um2,455183
angolar_isu,die_area_um2,458259
angolar_isu,excepted_endpoints,810
angolar_isu,exceptions,13
angolar_isu,hold_slack_ns,-0.002891
angolar_isu,max_delays_ns,0.909
angolar_isu,period_ns,0.909
angolar_isu,power_mw,576.708
angolar_isu,setup_slack_ns,-0.022703
angolar_isu,synth_cells,33796
angolar_isu,timed_endpoints,100468
angolar_isu,wire_length_um,2.73502e+06
issue_partition,bench_idle_end_ns,1594.8
issue_partition,bench_idle_start_ns,684.8
issue_partition,bench_issue_rows_per_cycle,0.9995
issue_partition,bench_pop_rows_per_cycle,0.3333
issue_partition,bench_workload_end_ns,2311.9
issue_partition,bench_workload_start_ns,491.9
issue_partition,cell_area_um2,14088.8
issue_partition,core_area_um2,58629.8
issue_partition,die_area_um2,58629.8
issue_partition,excepted_endpoints,32
issue_partition,exceptions,4
issue_partition,hold_slack_ns,0.000194
issue_partition,period_ns,0.909
issue_partition,power_mw,89.1906
issue_partition,setup_slack_ns,-0.02286
issue_partition,synth_cells,60021
issue_partition,timed_endpoints,102402
issue_partition,wire_length_um,1.8244e+06
