name,figure,value
pucch_detector,bench_f1_latency_cycles,2321
pucch_detector,bench_prb_slot_cycles,336
pucch_detector,cell_area_um2,1.51754e+06
pucch_detector,core_area_um2,4.63864e+06
pucch_detector,die_area_um2,4.73439e+06
pucch_detector,excepted_endpoints,748
pucch_detector,exceptions,16
pucch_detector,hold_slack_ns,0.060668
pucch_detector,max_delays_ns,8
pucch_detector,period_ns,8.138
pucch_detector,power_mw,69.5073
pucch_detector,setup_slack_ns,0.232438
pucch_detector,synth_cells,58167
pucch_detector,timed_endpoints,60112
pucch_detector,wire_length_um,6.50257e+06
pucch_detector_revb,bench_f1_latency_cycles,2321
pucch_detector_revb,bench_prb_slot_cycles,336
pucch_detector_revb,cell_area_um2,1.53553e+06
pucch_detector_revb,core_area_um2,4.63864e+06
pucch_detector_revb,die_area_um2,4.73439e+06
pucch_detector_revb,eco_share,0.0276869
pucch_detector_revb,excepted_endpoints,748
pucch_detector_revb,exceptions,16
pucch_detector_revb,hold_slack_ns,0.04123
pucch_detector_revb,max_delays_ns,8
pucch_detector_revb,period_ns,8.138
pucch_detector_revb,power_mw,69.7701
pucch_detector_revb,setup_slack_ns,0.084696
pucch_detector_revb,synth_cells,58167
pucch_detector_revb,timed_endpoints,60112
pucch_detector_revb,wire_length_um,6.46005e+06
