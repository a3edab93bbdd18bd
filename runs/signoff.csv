name,figure,value
pucch_detector,bench_f1_latency_cycles,2321
pucch_detector,bench_prb_slot_cycles,336
pucch_detector,cell_area_um2,1.55265e+06
pucch_detector,core_area_um2,4.63864e+06
pucch_detector,die_area_um2,4.73439e+06
pucch_detector,excepted_endpoints,748
pucch_detector,exceptions,16
pucch_detector,hold_slack_ns,0.066552
pucch_detector,max_delays_ns,8
pucch_detector,period_ns,8.138
pucch_detector,power_mw,71.7374
pucch_detector,setup_slack_ns,0.131338
pucch_detector,synth_cells,58167
pucch_detector,timed_endpoints,60112
pucch_detector,wire_length_um,6.42076e+06
