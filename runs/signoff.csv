name,figure,value
ofe,bench_busy_from_ns,18674
ofe,bench_busy_to_ns,66454
ofe,bench_cycles,40436
ofe,bench_cycles_per_tile,3369
ofe,bench_frame_rate_fps,30.6
ofe,bench_idle_from_ns,66689
ofe,bench_idle_to_ns,69041
ofe,bench_iteration_cycles,996
ofe,bench_lanes,3
ofe,bench_load_cycles,1748
ofe,bench_tile_cycles,8870
ofe,bench_tile_cycles_50,52694
ofe,bench_tiles,12
ofe,cell_area_um2,13479.9
ofe,core_area_um2,45280.1
ofe,die_area_um2,47154.3
ofe,excepted_endpoints,518
ofe,exceptions,17
ofe,hold_slack_ns,0.012003
ofe,max_delays_ns,1.176
ofe,period_ns,1.176
ofe,power_mw,51.2513
ofe,setup_slack_ns,0.041163
ofe,synth_cells,75131
ofe,timed_endpoints,85510
ofe,wire_length_um,717553
ofe4,bench_busy_from_ns,18674
ofe4,bench_busy_to_ns,58854
ofe4,bench_cycles,34013
ofe4,bench_cycles_per_tile,2834
ofe4,bench_frame_rate_fps,40.8
ofe4,bench_idle_from_ns,59088
ofe4,bench_idle_to_ns,61440
ofe4,bench_iteration_cycles,996
ofe4,bench_lanes,4
ofe4,bench_load_cycles,1748
ofe4,bench_tile_cycles,8870
ofe4,bench_tile_cycles_50,52694
ofe4,bench_tiles,12
ofe4,cell_area_um2,16587.3
ofe4,core_area_um2,57119
ofe4,die_area_um2,59295.7
ofe4,excepted_endpoints,518
ofe4,exceptions,17
ofe4,hold_slack_ns,0.01173
ofe4,max_delays_ns,1.176
ofe4,period_ns,1.176
ofe4,power_mw,60.3068
ofe4,setup_slack_ns,0.040411
ofe4,synth_cells,93787
ofe4,timed_endpoints,105686
ofe4,wire_length_um,860299
ofe4_eco1,bench_busy_from_ns,18674
ofe4_eco1,bench_busy_to_ns,58854
ofe4_eco1,bench_cycles,34013
ofe4_eco1,bench_cycles_per_tile,2834
ofe4_eco1,bench_frame_rate_fps,40.8
ofe4_eco1,bench_idle_from_ns,59088
ofe4_eco1,bench_idle_to_ns,61440
ofe4_eco1,bench_iteration_cycles,996
ofe4_eco1,bench_lanes,4
ofe4_eco1,bench_load_cycles,1748
ofe4_eco1,bench_tile_cycles,8870
ofe4_eco1,bench_tile_cycles_50,52694
ofe4_eco1,bench_tiles,12
ofe4_eco1,cell_area_um2,16587.3
ofe4_eco1,core_area_um2,57119
ofe4_eco1,die_area_um2,59295.7
ofe4_eco1,excepted_endpoints,518
ofe4_eco1,exceptions,17
ofe4_eco1,hold_slack_ns,0.01173
ofe4_eco1,max_delays_ns,1.176
ofe4_eco1,period_ns,1.176
ofe4_eco1,power_mw,60.307
ofe4_eco1,setup_slack_ns,0.040411
ofe4_eco1,synth_cells,93845
ofe4_eco1,timed_endpoints,105686
ofe4_eco1,wire_length_um,860522
ofe_eco1,bench_busy_from_ns,18674
ofe_eco1,bench_busy_to_ns,66454
ofe_eco1,bench_cycles,40436
ofe_eco1,bench_cycles_per_tile,3369
ofe_eco1,bench_frame_rate_fps,30.6
ofe_eco1,bench_idle_from_ns,66689
ofe_eco1,bench_idle_to_ns,69041
ofe_eco1,bench_iteration_cycles,996
ofe_eco1,bench_lanes,3
ofe_eco1,bench_load_cycles,1748
ofe_eco1,bench_tile_cycles,8870
ofe_eco1,bench_tile_cycles_50,52694
ofe_eco1,bench_tiles,12
ofe_eco1,cell_area_um2,13479.9
ofe_eco1,core_area_um2,45280.1
ofe_eco1,die_area_um2,47154.3
ofe_eco1,excepted_endpoints,518
ofe_eco1,exceptions,17
ofe_eco1,hold_slack_ns,0.011954
ofe_eco1,max_delays_ns,1.176
ofe_eco1,period_ns,1.176
ofe_eco1,power_mw,51.2515
ofe_eco1,setup_slack_ns,0.041163
ofe_eco1,synth_cells,75181
ofe_eco1,timed_endpoints,85510
ofe_eco1,wire_length_um,717745
