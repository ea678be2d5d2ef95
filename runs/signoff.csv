name,figure,value
bmrx,bench_cycles,3979
bmrx,bench_symbols_per_cycle,9
bmrx,cell_area_um2,13986.1
bmrx,core_area_um2,23164.4
bmrx,die_area_um2,34565.4
bmrx,excepted_endpoints,1260
bmrx,exceptions,14
bmrx,hold_slack_ns,0.004006
bmrx,logic_power_mw,42.9576
bmrx,max_delays_ns,0.72338
bmrx,period_ns,0.72338
bmrx,power_mw,80.5385
bmrx,setup_slack_ns,0.001369
bmrx,synth_cells,86838
bmrx,timed_endpoints,51570
bmrx,wire_length_um,611591
bmrx_track_hold,bench_cycles,3979
bmrx_track_hold,bench_symbols_per_cycle,9
bmrx_track_hold,cell_area_um2,13889.1
bmrx_track_hold,core_area_um2,23164.4
bmrx_track_hold,die_area_um2,34565.4
bmrx_track_hold,excepted_endpoints,1260
bmrx_track_hold,exceptions,14
bmrx_track_hold,hold_slack_ns,0.005731
bmrx_track_hold,logic_power_mw,43.1462
bmrx_track_hold,max_delays_ns,0.72338
bmrx_track_hold,period_ns,0.72338
bmrx_track_hold,power_mw,80.7271
bmrx_track_hold,setup_slack_ns,0.006541
bmrx_track_hold,synth_cells,88460
bmrx_track_hold,timed_endpoints,51530
bmrx_track_hold,wire_length_um,618104
