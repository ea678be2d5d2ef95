name,figure,value
bmrx,bench_cycles,3979
bmrx,bench_symbols_per_cycle,9
bmrx,cell_area_um2,14517.8
bmrx,core_area_um2,23164.4
bmrx,die_area_um2,34565.4
bmrx,excepted_endpoints,1260
bmrx,exceptions,14
bmrx,hold_slack_ns,0.00622
bmrx,logic_power_mw,43.0373
bmrx,max_delays_ns,0.72338
bmrx,period_ns,0.72338
bmrx,power_mw,80.6182
bmrx,setup_slack_ns,0.005674
bmrx,synth_cells,89833
bmrx,timed_endpoints,53572
bmrx,wire_length_um,635685
