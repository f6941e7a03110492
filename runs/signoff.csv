name,figure,value
cle_slice,bench_cluttered_voxels_per_cycle,3.667
cle_slice,bench_continuation_cycles,4
cle_slice,bench_cycles,4046
cle_slice,bench_first_beat_latency_cycles,10
cle_slice,bench_frames,66
cle_slice,bench_hashed_short_voxels_per_cycle,2.415
cle_slice,bench_hashed_voxels_per_cycle,4
cle_slice,bench_isolated_first_beat_cycles,7
cle_slice,bench_traffic_end_ns,4234
cle_slice,bench_traffic_start_ns,2971
cle_slice,cell_area_um2,8525.1
cle_slice,core_area_um2,63103.2
cle_slice,die_area_um2,66066.6
cle_slice,excepted_endpoints,364
cle_slice,exceptions,7
cle_slice,hold_slack_ns,0.001181
cle_slice,max_delays_ns,1.111
cle_slice,period_ns,1.111
cle_slice,power_mw,68.5603
cle_slice,setup_slack_ns,0.030805
cle_slice,synth_cells,51777
cle_slice,timed_endpoints,25474
cle_slice,wire_length_um,1.20961e+06
cle_slice_abort,bench_abort_accept_cycles,3
cle_slice_abort,bench_aborts,178
cle_slice_abort,bench_cluttered_voxels_per_cycle,3.667
cle_slice_abort,bench_continuation_cycles,4
cle_slice_abort,bench_cycles,4046
cle_slice_abort,bench_first_beat_latency_cycles,10
cle_slice_abort,bench_frames,66
cle_slice_abort,bench_hashed_short_voxels_per_cycle,2.415
cle_slice_abort,bench_hashed_voxels_per_cycle,4
cle_slice_abort,bench_isolated_first_beat_cycles,7
cle_slice_abort,bench_traffic_end_ns,4234
cle_slice_abort,bench_traffic_start_ns,2971
cle_slice_abort,cell_area_um2,8549.32
cle_slice_abort,core_area_um2,63103.2
cle_slice_abort,die_area_um2,66066.6
cle_slice_abort,excepted_endpoints,364
cle_slice_abort,exceptions,7
cle_slice_abort,hold_slack_ns,0.000865
cle_slice_abort,max_delays_ns,1.111
cle_slice_abort,period_ns,1.111
cle_slice_abort,power_mw,68.5691
cle_slice_abort,setup_slack_ns,-0.003803
cle_slice_abort,synth_cells,50832
cle_slice_abort,timed_endpoints,25482
cle_slice_abort,wire_length_um,1.21384e+06
