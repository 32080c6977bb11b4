name,figure,value
dpd_lane,bench_tx_samples_per_cycle,1
dpd_lane,cell_area_um2,4140.53
dpd_lane,core_area_um2,6128.27
dpd_lane,die_area_um2,6656.47
dpd_lane,excepted_endpoints,7829
dpd_lane,exceptions,12
dpd_lane,hold_slack_ns,0.008323
dpd_lane,max_delays_ns,5.42532
dpd_lane,multicycles,8
dpd_lane,period_ns,0.90422
dpd_lane,power_mw,16.9836
dpd_lane,setup_slack_ns,0.01099
dpd_lane,synth_cells,25333
dpd_lane,timed_endpoints,14978
dpd_lane,wire_length_um,123906
redwing_dpd,bench_tx_samples_per_cycle,1
redwing_dpd,cell_area_um2,2617.17
redwing_dpd,core_area_um2,121204
redwing_dpd,die_area_um2,124712
redwing_dpd,excepted_endpoints,5260
redwing_dpd,exceptions,14
redwing_dpd,hold_slack_ns,0.00587
redwing_dpd,max_delays_ns,0.90422
redwing_dpd,multicycles,8
redwing_dpd,period_ns,0.90422
redwing_dpd,power_mw,209.238
redwing_dpd,setup_slack_ns,0.012852
redwing_dpd,synth_cells,12481
redwing_dpd,timed_endpoints,15029
redwing_dpd,wire_length_um,476058
