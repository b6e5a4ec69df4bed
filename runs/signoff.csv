name,figure,value
thp_partition,bench_latency_cycles,22
thp_partition,bench_throughput_mtps,117.509
thp_partition,bench_workload_end_ns,543929
thp_partition,bench_workload_start_ns,473475
thp_partition,cell_area_um2,384613
thp_partition,core_area_um2,1.58204e+06
thp_partition,die_area_um2,1.63869e+06
thp_partition,excepted_endpoints,0
thp_partition,exceptions,4
thp_partition,hold_slack_ns,0.020367
thp_partition,period_ns,8.51
thp_partition,power_mw,31.8474
thp_partition,setup_slack_ns,0.265068
thp_partition,synth_cells,20363
thp_partition,timed_endpoints,11042
thp_partition,wire_length_um,1.36857e+06
thp_partition_eco,bench_latency_cycles,22
thp_partition_eco,bench_throughput_mtps,117.509
thp_partition_eco,bench_workload_end_ns,543929
thp_partition_eco,bench_workload_start_ns,473475
thp_partition_eco,cell_area_um2,383404
thp_partition_eco,core_area_um2,1.58204e+06
thp_partition_eco,die_area_um2,1.63869e+06
thp_partition_eco,excepted_endpoints,0
thp_partition_eco,exceptions,4
thp_partition_eco,hold_slack_ns,0.033232
thp_partition_eco,period_ns,8.51
thp_partition_eco,power_mw,32.0271
thp_partition_eco,setup_slack_ns,0.098582
thp_partition_eco,synth_cells,20363
thp_partition_eco,timed_endpoints,11042
thp_partition_eco,wire_length_um,1.35861e+06
thp_top,bench_latency_cycles,22
thp_top,bench_throughput_mtps,117.509
thp_top,bench_workload_end_ns,543929
thp_top,bench_workload_start_ns,473475
thp_top,cell_area_um2,432103
thp_top,core_area_um2,8.30251e+06
thp_top,die_area_um2,8.43346e+06
thp_top,excepted_endpoints,3652
thp_top,exceptions,27
thp_top,hold_slack_ns,0.039479
thp_top,max_delays_ns,58.51
thp_top,period_ns,8.51
thp_top,power_mw,165.64
thp_top,setup_slack_ns,0.03976
thp_top,synth_cells,16540
thp_top,timed_endpoints,14055
thp_top,wire_length_um,2.63514e+06
thp_top_eco,bench_latency_cycles,22
thp_top_eco,bench_throughput_mtps,117.509
thp_top_eco,bench_workload_end_ns,543929
thp_top_eco,bench_workload_start_ns,473475
thp_top_eco,cell_area_um2,431838
thp_top_eco,core_area_um2,8.30251e+06
thp_top_eco,die_area_um2,8.43346e+06
thp_top_eco,excepted_endpoints,3656
thp_top_eco,exceptions,27
thp_top_eco,hold_slack_ns,0.027627
thp_top_eco,max_delays_ns,58.51
thp_top_eco,period_ns,8.51
thp_top_eco,power_mw,165.613
thp_top_eco,setup_slack_ns,0.013979
thp_top_eco,synth_cells,16557
thp_top_eco,timed_endpoints,14067
thp_top_eco,wire_length_um,2.6374e+06
