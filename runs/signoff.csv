name,figure,value
epd,bench_cycles,16445
epd,bench_lanes,8
epd,bench_latency_cycles,192
epd,bench_position_cycles,64
epd,bench_workload_end_ns,22502.4
epd,bench_workload_start_ns,7899.7
epd,cell_area_um2,4450.89
epd,core_area_um2,636141
epd,die_area_um2,643485
epd,excepted_endpoints,15892
epd,exceptions,15
epd,hold_slack_ns,0.016508
epd,max_delays_ns,11.3332
epd,period_ns,0.8888
epd,position_lane_cycles,512
epd,power_mw,318.988
epd,setup_slack_ns,0.020213
epd,synth_cells,16231
epd,timed_endpoints,28856
epd,wire_length_um,569423
epd_b0,bench_cycles,16445
epd_b0,bench_lanes,8
epd_b0,bench_latency_cycles,192
epd_b0,bench_position_cycles,64
epd_b0,bench_workload_end_ns,22502.4
epd_b0,bench_workload_start_ns,7899.7
epd_b0,cell_area_um2,4450.89
epd_b0,core_area_um2,636141
epd_b0,die_area_um2,643485
epd_b0,excepted_endpoints,15892
epd_b0,exceptions,15
epd_b0,hold_slack_ns,0.016508
epd_b0,max_delays_ns,11.3332
epd_b0,period_ns,0.8888
epd_b0,position_lane_cycles,512
epd_b0,power_mw,319.031
epd_b0,setup_slack_ns,0.020213
epd_b0,synth_cells,16231
epd_b0,timed_endpoints,28856
epd_b0,wire_length_um,569423
epd_slice,bench_cycles,16445
epd_slice,bench_lanes,8
epd_slice,bench_latency_cycles,192
epd_slice,bench_position_cycles,64
epd_slice,bench_workload_end_ns,22502.4
epd_slice,bench_workload_start_ns,7899.7
epd_slice,cell_area_um2,7327.84
epd_slice,core_area_um2,22181.8
epd_slice,die_area_um2,23565.9
epd_slice,excepted_endpoints,0
epd_slice,exceptions,1
epd_slice,hold_slack_ns,0.012159
epd_slice,period_ns,0.8888
epd_slice,power_mw,37.5866
epd_slice,setup_slack_ns,0.039049
epd_slice,synth_cells,47934
epd_slice,timed_endpoints,32080
epd_slice,wire_length_um,283639
epd_slice_b0,bench_cycles,16445
epd_slice_b0,bench_lanes,8
epd_slice_b0,bench_latency_cycles,192
epd_slice_b0,bench_position_cycles,64
epd_slice_b0,bench_workload_end_ns,22502.4
epd_slice_b0,bench_workload_start_ns,7899.7
epd_slice_b0,cell_area_um2,7327.84
epd_slice_b0,core_area_um2,22181.8
epd_slice_b0,die_area_um2,23565.9
epd_slice_b0,excepted_endpoints,0
epd_slice_b0,exceptions,1
epd_slice_b0,hold_slack_ns,0.012171
epd_slice_b0,period_ns,0.8888
epd_slice_b0,power_mw,37.5916
epd_slice_b0,setup_slack_ns,0.03912
epd_slice_b0,synth_cells,47945
epd_slice_b0,timed_endpoints,32080
epd_slice_b0,wire_length_um,283724
