name,figure,value
drs_chip,bench_bist_end_ns,515953
drs_chip,bench_bist_start_ns,471374
drs_chip,bench_frame_cycles,1200
drs_chip,bench_latency_cycles,19
drs_chip,bench_tracking_end_ns,1.06765e+07
drs_chip,bench_tracking_start_ns,5.54141e+06
drs_chip,cell_area_um2,1.02111e+06
drs_chip,core_area_um2,3.9986e+06
drs_chip,die_area_um2,7.46158e+06
drs_chip,excepted_endpoints,1942
drs_chip,exceptions,31
drs_chip,hold_slack_ns,0.054877
drs_chip,max_delays_ns,88.3483
drs_chip,multicycles,29
drs_chip,period_ns,8.6806
drs_chip,power_mw,101.479
drs_chip,setup_slack_ns,0.743443
drs_chip,synth_cells,39834
drs_chip,timed_endpoints,78788
drs_chip,wire_length_um,3.2901e+06
drs_chip_recentre,bench_bist_end_ns,515953
drs_chip_recentre,bench_bist_start_ns,471374
drs_chip_recentre,bench_frame_cycles,1200
drs_chip_recentre,bench_latency_cycles,19
drs_chip_recentre,cell_area_um2,1.02111e+06
drs_chip_recentre,core_area_um2,3.9986e+06
drs_chip_recentre,die_area_um2,7.46158e+06
drs_chip_recentre,excepted_endpoints,1998
drs_chip_recentre,exceptions,31
drs_chip_recentre,hold_slack_ns,0.069241
drs_chip_recentre,max_delays_ns,88.409
drs_chip_recentre,multicycles,29
drs_chip_recentre,period_ns,8.6806
drs_chip_recentre,power_mw,99.8476
drs_chip_recentre,setup_slack_ns,0.629863
drs_chip_recentre,synth_cells,38867
drs_chip_recentre,timed_endpoints,78762
drs_chip_recentre,wire_length_um,3.25118e+06
drs_chip_wrap_hold,bench_bist_end_ns,515953
drs_chip_wrap_hold,bench_bist_start_ns,471374
drs_chip_wrap_hold,bench_frame_cycles,1200
drs_chip_wrap_hold,bench_latency_cycles,19
drs_chip_wrap_hold,cell_area_um2,1.03219e+06
drs_chip_wrap_hold,core_area_um2,3.9986e+06
drs_chip_wrap_hold,die_area_um2,7.46158e+06
drs_chip_wrap_hold,excepted_endpoints,2070
drs_chip_wrap_hold,exceptions,31
drs_chip_wrap_hold,hold_slack_ns,0.069449
drs_chip_wrap_hold,max_delays_ns,88.4259
drs_chip_wrap_hold,multicycles,29
drs_chip_wrap_hold,period_ns,8.6806
drs_chip_wrap_hold,power_mw,100.212
drs_chip_wrap_hold,setup_slack_ns,0.546903
drs_chip_wrap_hold,synth_cells,40059
drs_chip_wrap_hold,timed_endpoints,79482
drs_chip_wrap_hold,wire_length_um,3.33652e+06
