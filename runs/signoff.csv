name,figure,value
pcv_partition,bench_cycles,3044
pcv_partition,bench_egress_beats_per_kcycle,1000
pcv_partition,cell_area_um2,6904.62
pcv_partition,core_area_um2,16068.2
pcv_partition,die_area_um2,16632.1
pcv_partition,excepted_endpoints,0
pcv_partition,exceptions,2
pcv_partition,hold_slack_ns,0.00564
pcv_partition,period_ns,0.98
pcv_partition,power_mw,58.1383
pcv_partition,setup_slack_ns,0.006951
pcv_partition,synth_cells,41716
pcv_partition,throughput_gbps,522.449
pcv_partition,timed_endpoints,32986
pcv_partition,wire_length_um,345703
