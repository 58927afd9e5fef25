name,figure,value
pcv_cluster,bench_egress_beats_per_kcycle,1000
pcv_cluster,cell_area_um2,3176.7
pcv_cluster,core_area_um2,162117
pcv_cluster,die_area_um2,166989
pcv_cluster,excepted_endpoints,6835
pcv_cluster,exceptions,12
pcv_cluster,hold_slack_ns,0.005811
pcv_cluster,max_delays_ns,34.94
pcv_cluster,period_ns,0.98
pcv_cluster,power_mw,470.72
pcv_cluster,setup_slack_ns,0.017018
pcv_cluster,synth_cells,12918
pcv_cluster,throughput_gbps,522.449
pcv_cluster,timed_endpoints,34085
pcv_cluster,wire_length_um,526121
pcv_cluster_b,bench_egress_beats_per_kcycle,1000
pcv_cluster_b,cell_area_um2,3176.7
pcv_cluster_b,core_area_um2,162117
pcv_cluster_b,die_area_um2,166989
pcv_cluster_b,excepted_endpoints,6835
pcv_cluster_b,exceptions,12
pcv_cluster_b,hold_slack_ns,0.005811
pcv_cluster_b,max_delays_ns,34.829
pcv_cluster_b,period_ns,0.943
pcv_cluster_b,power_mw,485.989
pcv_cluster_b,setup_slack_ns,0.025595
pcv_cluster_b,synth_cells,12918
pcv_cluster_b,throughput_gbps,542.948
pcv_cluster_b,timed_endpoints,34085
pcv_cluster_b,wire_length_um,526121
pcv_partition,bench_cycles,3044
pcv_partition,bench_egress_beats_per_kcycle,1000
pcv_partition,cell_area_um2,6904.55
pcv_partition,core_area_um2,16068.2
pcv_partition,die_area_um2,16632.1
pcv_partition,excepted_endpoints,0
pcv_partition,exceptions,1
pcv_partition,hold_slack_ns,0.006013
pcv_partition,period_ns,0.98
pcv_partition,power_mw,58.1352
pcv_partition,setup_slack_ns,0.006146
pcv_partition,synth_cells,41716
pcv_partition,throughput_gbps,522.449
pcv_partition,timed_endpoints,40770
pcv_partition,wire_length_um,345872
pcv_partition_b,bench_cycles,3044
pcv_partition_b,bench_egress_beats_per_kcycle,1000
pcv_partition_b,cell_area_um2,6904.55
pcv_partition_b,core_area_um2,16068.2
pcv_partition_b,die_area_um2,16632.1
pcv_partition_b,excepted_endpoints,0
pcv_partition_b,exceptions,1
pcv_partition_b,hold_slack_ns,0.006013
pcv_partition_b,period_ns,0.943
pcv_partition_b,power_mw,60.0203
pcv_partition_b,setup_slack_ns,0.005337
pcv_partition_b,synth_cells,41716
pcv_partition_b,throughput_gbps,542.948
pcv_partition_b,timed_endpoints,40770
pcv_partition_b,wire_length_um,345872
