name,figure,value
dpd_lane,bench_tx_samples_per_cycle,1
dpd_lane,cell_area_um2,4051.72
dpd_lane,core_area_um2,6093.74
dpd_lane,die_area_um2,6620.19
dpd_lane,excepted_endpoints,7829
dpd_lane,exceptions,12
dpd_lane,hold_slack_ns,0.008116
dpd_lane,max_delays_ns,5.42532
dpd_lane,multicycles,8
dpd_lane,period_ns,0.90422
dpd_lane,power_mw,16.6958
dpd_lane,setup_slack_ns,0.016723
dpd_lane,synth_cells,25160
dpd_lane,timed_endpoints,14978
dpd_lane,wire_length_um,124239
redwing_dpd,bench_tx_samples_per_cycle,1
redwing_dpd,cell_area_um2,2603.46
redwing_dpd,core_area_um2,121204
redwing_dpd,die_area_um2,124712
redwing_dpd,excepted_endpoints,5254
redwing_dpd,exceptions,14
redwing_dpd,hold_slack_ns,0.003404
redwing_dpd,max_delays_ns,0.90422
redwing_dpd,multicycles,8
redwing_dpd,period_ns,0.90422
redwing_dpd,power_mw,207.028
redwing_dpd,setup_slack_ns,0.011976
redwing_dpd,synth_cells,12431
redwing_dpd,timed_endpoints,15014
redwing_dpd,wire_length_um,477215
redwing_dpd_eco1,bench_tx_samples_per_cycle,1
redwing_dpd_eco1,cell_area_um2,2609.53
redwing_dpd_eco1,core_area_um2,121204
redwing_dpd_eco1,die_area_um2,124712
redwing_dpd_eco1,excepted_endpoints,5256
redwing_dpd_eco1,exceptions,14
redwing_dpd_eco1,hold_slack_ns,0.001874
redwing_dpd_eco1,max_delays_ns,0.90422
redwing_dpd_eco1,multicycles,8
redwing_dpd_eco1,period_ns,0.90422
redwing_dpd_eco1,power_mw,207.032
redwing_dpd_eco1,setup_slack_ns,0.011976
redwing_dpd_eco1,synth_cells,12548
redwing_dpd_eco1,timed_endpoints,15019
redwing_dpd_eco1,wire_length_um,477641
