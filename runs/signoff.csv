name,figure,value
bmrx,bench_cycles,3979
bmrx,bench_symbols_per_cycle,9
bmrx,cell_area_um2,14341.5
bmrx,core_area_um2,23164.4
bmrx,die_area_um2,34565.4
bmrx,excepted_endpoints,1260
bmrx,exceptions,14
bmrx,hold_slack_ns,0.005941
bmrx,max_delays_ns,0.72338
bmrx,period_ns,0.72338
bmrx,power_mw,129.108
bmrx,setup_slack_ns,0.005578
bmrx,synth_cells,90279
bmrx,timed_endpoints,53542
bmrx,wire_length_um,640267
