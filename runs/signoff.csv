name,figure,value
ut_track_finder,bench_region_cycles,1408
ut_track_finder,cell_area_um2,9915.84
ut_track_finder,core_area_um2,19105.6
ut_track_finder,die_area_um2,19744.8
ut_track_finder,excepted_endpoints,112
ut_track_finder,exceptions,24
ut_track_finder,hold_slack_ns,0.01884
ut_track_finder,max_delays_ns,14.8913
ut_track_finder,period_ns,0.891265
ut_track_finder,power_mw,57.0969
ut_track_finder,setup_slack_ns,0.030549
ut_track_finder,synth_cells,61869
ut_track_finder,timed_endpoints,45326
ut_track_finder,wire_length_um,385271
