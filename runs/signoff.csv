name,figure,value
txpwm,bench_intervals_per_cycle,8
txpwm,cell_area_um2,351204
txpwm,channel_intervals_per_ns,1.20012
txpwm,channel_intervals_per_ns_150,1.20012
txpwm,core_area_um2,3.55838e+06
txpwm,die_area_um2,3.59248e+06
txpwm,energy_pj_per_interval,80.8435
txpwm,excepted_endpoints,4114
txpwm,exceptions,16
txpwm,hold_slack_ns,0.04997
txpwm,max_delays_ns,46.666
txpwm,period_ns,6.666
txpwm,power_mw,97.0219
txpwm,setup_slack_ns,0.102607
txpwm,synth_cells,11010
txpwm,timed_endpoints,16476
txpwm,wire_length_um,1.56687e+06
txpwm_mask,bench_intervals_per_cycle,8
txpwm_mask,cell_area_um2,399395
txpwm_mask,channel_intervals_per_ns,1.08006
txpwm_mask,core_area_um2,3.55838e+06
txpwm_mask,die_area_um2,3.59248e+06
txpwm_mask,excepted_endpoints,3984
txpwm_mask,exceptions,16
txpwm_mask,hold_slack_ns,0.050238
txpwm_mask,max_delays_ns,47.407
txpwm_mask,period_ns,7.407
txpwm_mask,power_mw,105.784
txpwm_mask,setup_slack_ns,0.232068
txpwm_mask,synth_cells,13745
txpwm_mask,timed_endpoints,16334
txpwm_mask,wire_length_um,1.61636e+06
txpwm_tile,bench_intervals_per_cycle,8
txpwm_tile,cell_area_um2,290108
txpwm_tile,core_area_um2,516360
txpwm_tile,die_area_um2,528771
txpwm_tile,excepted_endpoints,386
txpwm_tile,exceptions,8
txpwm_tile,hold_slack_ns,0.044438
txpwm_tile,max_delays_ns,46.666
txpwm_tile,period_ns,6.666
txpwm_tile,power_mw,17.7037
txpwm_tile,setup_slack_ns,0.555595
txpwm_tile,synth_cells,18789
txpwm_tile,timed_endpoints,8255
txpwm_tile,wire_length_um,655770
