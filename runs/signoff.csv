name,figure,value
drs_chip,bench_bist_end_ns,515953
drs_chip,bench_bist_start_ns,471374
drs_chip,bench_frame_cycles,1200
drs_chip,bench_latency_cycles,19
drs_chip,cell_area_um2,986174
drs_chip,core_area_um2,3.9986e+06
drs_chip,die_area_um2,7.46158e+06
drs_chip,excepted_endpoints,1656
drs_chip,exceptions,30
drs_chip,hold_slack_ns,0.078166
drs_chip,max_delays_ns,65.3612
drs_chip,multicycles,29
drs_chip,period_ns,8.6806
drs_chip,power_mw,93.1727
drs_chip,setup_slack_ns,0.657517
drs_chip,synth_cells,38517
drs_chip,timed_endpoints,76324
drs_chip,wire_length_um,3.13405e+06
