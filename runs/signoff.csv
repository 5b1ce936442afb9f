name,figure,value
beatrice,bench_frames_per_second,222236
beatrice,bench_map_write_mean_waits,42
beatrice,bench_map_write_most_waits,204
beatrice,bench_status_read_most_waits,200
beatrice,bench_steady_end_ns,1.97556e+06
beatrice,bench_steady_start_ns,1.86757e+06
beatrice,bench_stuck_map_read_waits,105
beatrice,cell_area_um2,483449
beatrice,core_area_um2,9.3745e+06
beatrice,die_area_um2,9.49537e+06
beatrice,excepted_endpoints,3842
beatrice,exceptions,20
beatrice,hold_slack_ns,0.119415
beatrice,max_delays_ns,7.8
beatrice,period_ns,7.8125
beatrice,power_mw,383.744
beatrice,setup_slack_ns,0.447706
beatrice,synth_cells,13105
beatrice,timed_endpoints,25186
beatrice,wire_length_um,2.77014e+06
beatrice_eco,bench_frames_per_second,222236
beatrice_eco,bench_map_write_mean_waits,42
beatrice_eco,bench_map_write_most_waits,204
beatrice_eco,bench_status_read_most_waits,200
beatrice_eco,bench_steady_end_ns,1.97556e+06
beatrice_eco,bench_steady_start_ns,1.86757e+06
beatrice_eco,bench_stuck_map_read_waits,105
beatrice_eco,cell_area_um2,485610
beatrice_eco,core_area_um2,9.3745e+06
beatrice_eco,die_area_um2,9.49537e+06
beatrice_eco,excepted_endpoints,3848
beatrice_eco,exceptions,20
beatrice_eco,hold_slack_ns,0.125269
beatrice_eco,max_delays_ns,7.8
beatrice_eco,period_ns,7.8125
beatrice_eco,power_mw,383.766
beatrice_eco,setup_slack_ns,0.232034
beatrice_eco,synth_cells,13276
beatrice_eco,timed_endpoints,25194
beatrice_eco,wire_length_um,2.80044e+06
beatrice_sp,bench_frames_per_second,222236
beatrice_sp,bench_map_write_mean_waits,42
beatrice_sp,bench_map_write_most_waits,204
beatrice_sp,bench_status_read_most_waits,200
beatrice_sp,bench_steady_end_ns,1.97556e+06
beatrice_sp,bench_steady_start_ns,1.86757e+06
beatrice_sp,bench_stuck_map_read_waits,105
beatrice_sp,cell_area_um2,635788
beatrice_sp,core_area_um2,8.7147e+06
beatrice_sp,die_area_um2,8.88282e+06
beatrice_sp,excepted_endpoints,3844
beatrice_sp,exceptions,20
beatrice_sp,hold_slack_ns,0.083001
beatrice_sp,max_delays_ns,7.8
beatrice_sp,period_ns,7.8125
beatrice_sp,power_mw,381.397
beatrice_sp,setup_slack_ns,0.744919
beatrice_sp,synth_cells,19082
beatrice_sp,timed_endpoints,30028
beatrice_sp,wire_length_um,3.57558e+06
quadrant,bench_frames_per_second,222236
quadrant,bench_map_write_mean_waits,42
quadrant,bench_map_write_most_waits,204
quadrant,bench_status_read_most_waits,200
quadrant,bench_steady_end_ns,1.97556e+06
quadrant,bench_steady_start_ns,1.86757e+06
quadrant,bench_stuck_map_read_waits,105
quadrant,cell_area_um2,693792
quadrant,core_area_um2,1.7278e+06
quadrant,die_area_um2,1.7391e+06
quadrant,excepted_endpoints,0
quadrant,exceptions,4
quadrant,hold_slack_ns,0.059246
quadrant,period_ns,7.8125
quadrant,power_mw,88.2919
quadrant,setup_slack_ns,0.546864
quadrant,synth_cells,29691
quadrant,timed_endpoints,30020
quadrant,wire_length_um,1.77638e+06
quadrant_sp,bench_frames_per_second,222236
quadrant_sp,bench_map_write_mean_waits,42
quadrant_sp,bench_map_write_most_waits,204
quadrant_sp,bench_status_read_most_waits,200
quadrant_sp,bench_steady_end_ns,1.97556e+06
quadrant_sp,bench_steady_start_ns,1.86757e+06
quadrant_sp,bench_stuck_map_read_waits,105
quadrant_sp,cell_area_um2,720135
quadrant_sp,core_area_um2,1.56406e+06
quadrant_sp,die_area_um2,1.57347e+06
quadrant_sp,excepted_endpoints,0
quadrant_sp,exceptions,4
quadrant_sp,hold_slack_ns,0.048521
quadrant_sp,period_ns,7.8125
quadrant_sp,power_mw,85.3716
quadrant_sp,setup_slack_ns,0.481969
quadrant_sp,synth_cells,30683
quadrant_sp,timed_endpoints,30916
quadrant_sp,wire_length_um,1.84181e+06
