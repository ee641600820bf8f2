name,figure,value
csm_band,bench_gain_latency,10
csm_band,bench_slot_cycles,48
csm_band,cell_area_um2,997557
csm_band,core_area_um2,2.30321e+06
csm_band,die_area_um2,2.3704e+06
csm_band,excepted_endpoints,0
csm_band,exceptions,4
csm_band,hold_slack_ns,0.065892
csm_band,period_ns,8.68
csm_band,power_mw,57.0782
csm_band,setup_slack_ns,0.135719
csm_band,synth_cells,100637
csm_band,timed_endpoints,32564
csm_band,wire_length_um,2.72643e+06
