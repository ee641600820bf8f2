name,figure,value
csm_band,bench_gain_latency,10
csm_band,bench_slot_cycles,48
csm_band,cell_area_um2,1.03343e+06
csm_band,core_area_um2,2.30321e+06
csm_band,die_area_um2,2.3704e+06
csm_band,excepted_endpoints,0
csm_band,exceptions,4
csm_band,hold_slack_ns,0.089425
csm_band,period_ns,8.68
csm_band,power_mw,57.875
csm_band,setup_slack_ns,0.347291
csm_band,synth_cells,104323
csm_band,timed_endpoints,33600
csm_band,wire_length_um,2.72157e+06
liard_csm,bench_gain_latency,10
liard_csm,bench_slot_cycles,48
liard_csm,cell_area_um2,736770
liard_csm,core_area_um2,1.21618e+07
liard_csm,die_area_um2,1.23644e+07
liard_csm,excepted_endpoints,4774
liard_csm,exceptions,18
liard_csm,hold_slack_ns,0.085427
liard_csm,max_delays_ns,48.68
liard_csm,period_ns,8.68
liard_csm,power_mw,272.246
liard_csm,setup_slack_ns,0.40642
liard_csm,synth_cells,46222
liard_csm,timed_endpoints,25940
liard_csm,wire_length_um,2.99845e+06
