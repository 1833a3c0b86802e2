name,figure,value
rru_link,bench_atomic_hold_cycles,10
rru_link,bench_atomic_rate,0.2909
rru_link,bench_atomic_read_rate,0.2909
rru_link,bench_atomic_round_trip_cycles,100.67
rru_link,bench_link_gbps,140.8
rru_link,bench_window_end_ns,2437.9
rru_link,bench_window_start_ns,438.1
rru_link,cell_area_um2,4679.71
rru_link,core_area_um2,13562.5
rru_link,die_area_um2,14101.9
rru_link,excepted_endpoints,304
rru_link,exceptions,15
rru_link,hold_slack_ns,0.002188
rru_link,max_delays_ns,4.909
rru_link,period_ns,0.909
rru_link,power_mw,57.2618
rru_link,setup_slack_ns,0.003698
rru_link,synth_cells,29364
rru_link,timed_endpoints,53720
rru_link,wire_length_um,198024
rru_top,bench_link_gbps,140.8
rru_top,bench_window_end_ns,2437.9
rru_top,bench_window_start_ns,438.1
rru_top,cell_area_um2,3238.92
rru_top,core_area_um2,79241.3
rru_top,die_area_um2,81213.6
rru_top,excepted_endpoints,352
rru_top,exceptions,15
rru_top,hold_slack_ns,-0.413392
rru_top,max_delays_ns,4.909
rru_top,period_ns,0.909
rru_top,power_mw,315.673
rru_top,setup_slack_ns,0.001629
rru_top,synth_cells,14914
rru_top,timed_endpoints,44792
rru_top,wire_length_um,296725
