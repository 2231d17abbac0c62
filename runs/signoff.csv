name,figure,value
zenith_sar,bench_rx_cycles_per_cell,38
zenith_sar,bench_tx_cycles_per_cell,53
zenith_sar,cell_area_um2,758697
zenith_sar,core_area_um2,3.15207e+06
zenith_sar,die_area_um2,3.29355e+06
zenith_sar,excepted_endpoints,504
zenith_sar,exceptions,30
zenith_sar,hold_slack_ns,0.058211
zenith_sar,max_delays_ns,48.333
zenith_sar,period_ns,8.333
zenith_sar,power_mw,27.9799
zenith_sar,setup_slack_ns,0.310275
zenith_sar,synth_cells,26427
zenith_sar,timed_endpoints,32287
zenith_sar,wire_length_um,3.36336e+06
