name,figure,value
musca_tile,bench_idle_end_ns,9257
musca_tile,bench_idle_start_ns,8895.4
musca_tile,bench_lanes,6
musca_tile,bench_load_end_ns,8884.5
musca_tile,bench_load_start_ns,34.4
musca_tile,bench_pass_cycles,4864
musca_tile,cell_area_um2,2956.74
musca_tile,core_area_um2,5231.77
musca_tile,die_area_um2,5555.33
musca_tile,excepted_endpoints,0
musca_tile,exceptions,2
musca_tile,hold_slack_ns,0.008574
musca_tile,period_ns,0.9042
musca_tile,power_mw,10.8285
musca_tile,setup_slack_ns,0.01169
musca_tile,synth_cells,18083
musca_tile,timed_endpoints,11580
musca_tile,wire_length_um,102312
musca_top,bench_idle_end_ns,105782
musca_top,bench_idle_start_ns,103070
musca_top,bench_lanes,5
musca_top,bench_load_end_ns,80854.2
musca_top,bench_load_start_ns,59563.2
musca_top,bench_report_cycles,23570
musca_top,cell_area_um2,3937.52
musca_top,core_area_um2,118238
musca_top,die_area_um2,120015
musca_top,excepted_endpoints,462
musca_top,exceptions,9
musca_top,hold_slack_ns,0.01369
musca_top,max_delays_ns,14.9732
musca_top,period_ns,0.9042
musca_top,power_mw,214.798
musca_top,report_lane_cycles,117850
musca_top,setup_slack_ns,0.0363
musca_top,synth_cells,16283
musca_top,timed_endpoints,33197
musca_top,wire_length_um,407461
