name,figure,value
beatrice,bench_frames_per_second,222236
beatrice,bench_map_write_mean_waits,42
beatrice,bench_map_write_most_waits,204
beatrice,bench_status_read_most_waits,201
beatrice,bench_steady_end_ns,1.97556e+06
beatrice,bench_steady_start_ns,1.86757e+06
beatrice,bench_stuck_map_read_waits,105
beatrice,cell_area_um2,590259
beatrice,core_area_um2,9.90316e+06
beatrice,die_area_um2,9.92527e+06
beatrice,excepted_endpoints,3864
beatrice,exceptions,20
beatrice,hold_slack_ns,0.093506
beatrice,max_delays_ns,7.8
beatrice,period_ns,7.8125
beatrice,power_mw,163.533
beatrice,setup_slack_ns,0.422731
beatrice,synth_cells,15635
beatrice,timed_endpoints,29932
beatrice,wire_length_um,3.41383e+06
quadrant,bench_frames_per_second,222236
quadrant,bench_map_write_mean_waits,42
quadrant,bench_map_write_most_waits,204
quadrant,bench_status_read_most_waits,201
quadrant,bench_steady_end_ns,1.97556e+06
quadrant,bench_steady_start_ns,1.86757e+06
quadrant,bench_stuck_map_read_waits,105
quadrant,cell_area_um2,720687
quadrant,core_area_um2,1.78991e+06
quadrant,die_area_um2,1.80183e+06
quadrant,excepted_endpoints,0
quadrant,exceptions,4
quadrant,hold_slack_ns,0.079959
quadrant,period_ns,7.8125
quadrant,power_mw,35.7554
quadrant,setup_slack_ns,0.499102
quadrant,synth_cells,29869
quadrant,timed_endpoints,31318
quadrant,wire_length_um,1.9603e+06
