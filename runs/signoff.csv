name,figure,value
musca_tile,bench_idle_end_ns,9257
musca_tile,bench_idle_start_ns,8895.4
musca_tile,bench_lanes,6
musca_tile,bench_load_end_ns,8884.5
musca_tile,bench_load_start_ns,34.4
musca_tile,bench_pass_cycles,4864
musca_tile,cell_area_um2,2962.85
musca_tile,core_area_um2,5231.77
musca_tile,die_area_um2,5555.33
musca_tile,excepted_endpoints,0
musca_tile,exceptions,2
musca_tile,hold_slack_ns,0.01379
musca_tile,period_ns,0.9042
musca_tile,power_mw,10.8961
musca_tile,setup_slack_ns,0.040758
musca_tile,synth_cells,18083
musca_tile,timed_endpoints,11580
musca_tile,wire_length_um,104178
musca_tile_g1229,bench_idle_end_ns,8335.4
musca_tile_g1229,bench_idle_start_ns,8009.8
musca_tile_g1229,bench_lanes,6
musca_tile_g1229,bench_load_end_ns,8000
musca_tile_g1229,bench_load_start_ns,30.9
musca_tile_g1229,bench_pass_cycles,4864
musca_tile_g1229,cell_area_um2,2964.43
musca_tile_g1229,core_area_um2,5231.77
musca_tile_g1229,die_area_um2,5555.33
musca_tile_g1229,excepted_endpoints,0
musca_tile_g1229,exceptions,2
musca_tile_g1229,hold_slack_ns,0.012784
musca_tile_g1229,period_ns,0.8138
musca_tile_g1229,power_mw,12.1313
musca_tile_g1229,setup_slack_ns,0.040351
musca_tile_g1229,synth_cells,18834
musca_tile_g1229,timed_endpoints,11580
musca_tile_g1229,wire_length_um,103375
musca_tile_lp,bench_idle_end_ns,9257
musca_tile_lp,bench_idle_start_ns,8895.4
musca_tile_lp,bench_lanes,6
musca_tile_lp,bench_load_end_ns,8884.5
musca_tile_lp,bench_load_start_ns,34.4
musca_tile_lp,bench_pass_cycles,4864
musca_tile_lp,cell_area_um2,2765.58
musca_tile_lp,core_area_um2,4944.03
musca_tile_lp,die_area_um2,5258.73
musca_tile_lp,excepted_endpoints,0
musca_tile_lp,exceptions,2
musca_tile_lp,hold_slack_ns,0.011291
musca_tile_lp,period_ns,0.9042
musca_tile_lp,power_mw,8.99667
musca_tile_lp,setup_slack_ns,0.036641
musca_tile_lp,synth_cells,16714
musca_tile_lp,timed_endpoints,11704
musca_tile_lp,wire_length_um,89051.6
musca_top,bench_idle_end_ns,90968.2
musca_top,bench_idle_start_ns,88256.2
musca_top,bench_lanes,6
musca_top,bench_load_end_ns,69743.1
musca_top,bench_load_start_ns,52154.9
musca_top,bench_report_cycles,19474
musca_top,cell_area_um2,3959.29
musca_top,core_area_um2,137582
musca_top,die_area_um2,139455
musca_top,excepted_endpoints,462
musca_top,exceptions,9
musca_top,hold_slack_ns,0.011396
musca_top,max_delays_ns,14.9732
musca_top,period_ns,0.9042
musca_top,power_mw,231.812
musca_top,report_lane_cycles,116844
musca_top,setup_slack_ns,0.057416
musca_top,synth_cells,16596
musca_top,timed_endpoints,33571
musca_top,wire_length_um,373845
musca_top_compact,bench_idle_end_ns,91131.8
musca_top_compact,bench_idle_start_ns,88419.8
musca_top_compact,bench_lanes,6
musca_top_compact,bench_load_end_ns,69906.8
musca_top_compact,bench_load_start_ns,52318.5
musca_top_compact,bench_report_cycles,19474
musca_top_compact,cell_area_um2,4083.67
musca_top_compact,core_area_um2,131651
musca_top_compact,die_area_um2,133485
musca_top_compact,excepted_endpoints,468
musca_top_compact,exceptions,9
musca_top_compact,hold_slack_ns,0.011983
musca_top_compact,max_delays_ns,14.9732
musca_top_compact,period_ns,0.9042
musca_top_compact,power_mw,178.008
musca_top_compact,report_lane_cycles,116844
musca_top_compact,setup_slack_ns,0.039277
musca_top_compact,synth_cells,16702
musca_top_compact,timed_endpoints,33723
musca_top_compact,wire_length_um,394194
musca_top_eco,bench_idle_end_ns,91131.8
musca_top_eco,bench_idle_start_ns,88419.8
musca_top_eco,bench_lanes,6
musca_top_eco,bench_load_end_ns,69906.8
musca_top_eco,bench_load_start_ns,52318.5
musca_top_eco,bench_report_cycles,19474
musca_top_eco,cell_area_um2,3979.4
musca_top_eco,core_area_um2,137582
musca_top_eco,die_area_um2,139455
musca_top_eco,excepted_endpoints,468
musca_top_eco,exceptions,9
musca_top_eco,hold_slack_ns,0.010754
musca_top_eco,max_delays_ns,15
musca_top_eco,period_ns,0.9042
musca_top_eco,power_mw,231.8
musca_top_eco,report_lane_cycles,116844
musca_top_eco,setup_slack_ns,0.057439
musca_top_eco,synth_cells,16680
musca_top_eco,timed_endpoints,33707
musca_top_eco,wire_length_um,380145
musca_top_g1229,bench_idle_end_ns,83654.4
musca_top_g1229,bench_idle_start_ns,81212.4
musca_top_g1229,bench_lanes,6
musca_top_g1229,bench_load_end_ns,64542.5
musca_top_g1229,bench_load_start_ns,48705.3
musca_top_g1229,bench_report_cycles,19474
musca_top_g1229,cell_area_um2,4009.18
musca_top_g1229,core_area_um2,137582
musca_top_g1229,die_area_um2,139455
musca_top_g1229,excepted_endpoints,468
musca_top_g1229,exceptions,9
musca_top_g1229,hold_slack_ns,0.011274
musca_top_g1229,max_delays_ns,14.8828
musca_top_g1229,period_ns,0.8138
musca_top_g1229,power_mw,255.093
musca_top_g1229,report_lane_cycles,116844
musca_top_g1229,setup_slack_ns,0.058385
musca_top_g1229,synth_cells,17123
musca_top_g1229,timed_endpoints,33707
musca_top_g1229,wire_length_um,378975
musca_top_lp,bench_idle_end_ns,91131.8
musca_top_lp,bench_idle_start_ns,88419.8
musca_top_lp,bench_lanes,6
musca_top_lp,bench_load_end_ns,69906.8
musca_top_lp,bench_load_start_ns,52318.5
musca_top_lp,bench_report_cycles,19474
musca_top_lp,cell_area_um2,3987.6
musca_top_lp,core_area_um2,137582
musca_top_lp,die_area_um2,139455
musca_top_lp,excepted_endpoints,468
musca_top_lp,exceptions,9
musca_top_lp,hold_slack_ns,0.013372
musca_top_lp,max_delays_ns,14.9732
musca_top_lp,period_ns,0.9042
musca_top_lp,power_mw,201.142
musca_top_lp,report_lane_cycles,116844
musca_top_lp,setup_slack_ns,0.046283
musca_top_lp,synth_cells,16723
musca_top_lp,timed_endpoints,33707
musca_top_lp,wire_length_um,370919
musca_top_lp_eco,bench_idle_end_ns,91131.8
musca_top_lp_eco,bench_idle_start_ns,88419.8
musca_top_lp_eco,bench_lanes,6
musca_top_lp_eco,bench_load_end_ns,69906.8
musca_top_lp_eco,bench_load_start_ns,52318.5
musca_top_lp_eco,bench_report_cycles,19474
musca_top_lp_eco,cell_area_um2,3993.7
musca_top_lp_eco,core_area_um2,137582
musca_top_lp_eco,die_area_um2,139455
musca_top_lp_eco,excepted_endpoints,468
musca_top_lp_eco,exceptions,9
musca_top_lp_eco,hold_slack_ns,0.006818
musca_top_lp_eco,max_delays_ns,14.9732
musca_top_lp_eco,period_ns,0.9042
musca_top_lp_eco,power_mw,177.743
musca_top_lp_eco,report_lane_cycles,116844
musca_top_lp_eco,setup_slack_ns,0.013415
musca_top_lp_eco,synth_cells,16702
musca_top_lp_eco,timed_endpoints,33723
musca_top_lp_eco,wire_length_um,371160
