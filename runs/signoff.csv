name,figure,value
demod_lane,bench_cycles,3727
demod_lane,bench_symbols_per_cycle,2
demod_lane,bench_window_end_ns,2865.2
demod_lane,bench_window_start_ns,311.8
demod_lane,cell_area_um2,12999.5
demod_lane,core_area_um2,23189.2
demod_lane,die_area_um2,24523.6
demod_lane,excepted_endpoints,0
demod_lane,exceptions,1
demod_lane,hold_slack_ns,0.00974
demod_lane,outline_aspect,4
demod_lane,period_ns,0.909
demod_lane,power_mw,92.0858
demod_lane,setup_slack_ns,0.023556
demod_lane,synth_cells,91783
demod_lane,timed_endpoints,44704
demod_lane,wire_length_um,345992
