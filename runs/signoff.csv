name,figure,value
demod_lane,bench_cycles,3741
demod_lane,bench_symbols_per_cycle,2
demod_lane,bench_window_end_ns,2877.9
demod_lane,bench_window_start_ns,324.5
demod_lane,cell_area_um2,13605.8
demod_lane,core_area_um2,23189.2
demod_lane,die_area_um2,24523.6
demod_lane,excepted_endpoints,0
demod_lane,exceptions,1
demod_lane,hold_slack_ns,0.008635
demod_lane,outline_aspect,4
demod_lane,period_ns,0.909
demod_lane,power_mw,82.3674
demod_lane,setup_slack_ns,0.00726
demod_lane,synth_cells,92574
demod_lane,timed_endpoints,36489
demod_lane,wire_length_um,382608
demod_lane_invert,bench_cycles,3741
demod_lane_invert,bench_symbols_per_cycle,2
demod_lane_invert,bench_window_end_ns,2877.9
demod_lane_invert,bench_window_start_ns,324.5
demod_lane_invert,cell_area_um2,13025.9
demod_lane_invert,core_area_um2,23189.2
demod_lane_invert,die_area_um2,24523.6
demod_lane_invert,excepted_endpoints,0
demod_lane_invert,exceptions,1
demod_lane_invert,hold_slack_ns,0.00332
demod_lane_invert,outline_aspect,4
demod_lane_invert,period_ns,0.909
demod_lane_invert,power_mw,92.2024
demod_lane_invert,setup_slack_ns,0.008747
demod_lane_invert,synth_cells,91949
demod_lane_invert,timed_endpoints,44759
demod_lane_invert,wire_length_um,349641
