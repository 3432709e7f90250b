name,figure,value
musca_tile,bench_idle_end_ns,11108.4
musca_tile,bench_idle_start_ns,10746.8
musca_tile,bench_lanes,5
musca_tile,bench_load_end_ns,10735.9
musca_tile,bench_load_start_ns,34.4
musca_tile,bench_pass_cycles,5888
musca_tile,cell_area_um2,2738.85
musca_tile,core_area_um2,4793.29
musca_tile,die_area_um2,5103.2
musca_tile,excepted_endpoints,0
musca_tile,exceptions,2
musca_tile,hold_slack_ns,0.011326
musca_tile,period_ns,0.9042
musca_tile,power_mw,9.81539
musca_tile,setup_slack_ns,0.045079
musca_tile,synth_cells,16770
musca_tile,timed_endpoints,10832
musca_tile,wire_length_um,92147.2
