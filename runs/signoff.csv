name,figure,value
tile,bench_cmap_latency_cycles,10
tile,bench_cycles,3700
tile,bench_dr1_row_cycles,8
tile,bench_dr3_row_cycles,8
tile,bench_dr5_row_cycles,8
tile,bench_paced_row_cycles,8
tile,bench_uneven_row_cycles,8
tile,bench_workload_cycles,2048
tile,bench_workload_end_ns,3301
tile,bench_workload_pixels,65536
tile,bench_workload_start_ns,1253
tile,cell_area_um2,4005.97
tile,core_area_um2,5787.33
tile,die_area_um2,6049.77
tile,excepted_endpoints,0
tile,exceptions,1
tile,hold_slack_ns,0.007321
tile,period_ns,1
tile,power_mw,7.68821
tile,setup_slack_ns,0.001757
tile,synth_cells,19432
tile,timed_endpoints,21632
tile,wire_length_um,147784
top,bench_cmap_latency_cycles,10
top,bench_cycles,3700
top,bench_dr1_row_cycles,8
top,bench_dr3_row_cycles,8
top,bench_dr5_row_cycles,8
top,bench_paced_row_cycles,8
top,bench_uneven_row_cycles,8
top,bench_workload_cycles,2048
top,bench_workload_end_ns,3301
top,bench_workload_pixels,65536
top,bench_workload_start_ns,1253
top,cell_area_um2,16702.4
top,core_area_um2,112194
top,die_area_um2,114791
top,excepted_endpoints,0
top,exceptions,1
top,hold_slack_ns,0.00842
top,period_ns,1
top,pixels_per_cycle,32
top,power_mw,128.405
top,setup_slack_ns,0
top,synth_cells,77253
top,timed_endpoints,88928
top,wire_length_um,1.19948e+06
