name,figure,value
bmrx,bench_cycles,3978
bmrx,bench_symbols_per_cycle,9
bmrx,cell_area_um2,14313.1
bmrx,core_area_um2,23164.4
bmrx,die_area_um2,34565.4
bmrx,excepted_endpoints,1284
bmrx,exceptions,14
bmrx,hold_slack_ns,0.005811
bmrx,max_delays_ns,0.72338
bmrx,period_ns,0.72338
bmrx,power_mw,128.956
bmrx,setup_slack_ns,0.001373
bmrx,synth_cells,87730
bmrx,timed_endpoints,53544
bmrx,wire_length_um,631478
