name,figure,value
pucch_detector,bench_f1_latency_cycles,2321
pucch_detector,bench_prb_slot_cycles,336
pucch_detector,cell_area_um2,1.54845e+06
pucch_detector,core_area_um2,4.63864e+06
pucch_detector,die_area_um2,4.73439e+06
pucch_detector,excepted_endpoints,748
pucch_detector,exceptions,16
pucch_detector,hold_slack_ns,0.073254
pucch_detector,max_delays_ns,8
pucch_detector,period_ns,8.138
pucch_detector,power_mw,71.8712
pucch_detector,setup_slack_ns,0.205787
pucch_detector,synth_cells,58052
pucch_detector,timed_endpoints,60838
pucch_detector,wire_length_um,6.04305e+06
pucch_detector_a1,bench_f1_latency_cycles,2321
pucch_detector_a1,bench_prb_slot_cycles,336
pucch_detector_a1,cell_area_um2,1.54845e+06
pucch_detector_a1,core_area_um2,4.63864e+06
pucch_detector_a1,die_area_um2,4.73439e+06
pucch_detector_a1,excepted_endpoints,764
pucch_detector_a1,exceptions,16
pucch_detector_a1,hold_slack_ns,0.073262
pucch_detector_a1,max_delays_ns,8
pucch_detector_a1,period_ns,8.138
pucch_detector_a1,power_mw,71.9026
pucch_detector_a1,setup_slack_ns,0.203918
pucch_detector_a1,synth_cells,58075
pucch_detector_a1,timed_endpoints,60854
pucch_detector_a1,wire_length_um,6.06023e+06
pucch_detector_b1,bench_f1_latency_cycles,2321
pucch_detector_b1,bench_prb_slot_cycles,336
pucch_detector_b1,cell_area_um2,1.56109e+06
pucch_detector_b1,core_area_um2,4.63864e+06
pucch_detector_b1,die_area_um2,4.73439e+06
pucch_detector_b1,excepted_endpoints,764
pucch_detector_b1,exceptions,16
pucch_detector_b1,hold_slack_ns,0.0535
pucch_detector_b1,max_delays_ns,8
pucch_detector_b1,period_ns,8.138
pucch_detector_b1,power_mw,72.0413
pucch_detector_b1,setup_slack_ns,0.002123
pucch_detector_b1,synth_cells,58075
pucch_detector_b1,timed_endpoints,60854
pucch_detector_b1,wire_length_um,6.01681e+06
pucch_detector_revb,bench_f1_latency_cycles,2321
pucch_detector_revb,bench_prb_slot_cycles,336
pucch_detector_revb,cell_area_um2,1.56109e+06
pucch_detector_revb,core_area_um2,4.63864e+06
pucch_detector_revb,die_area_um2,4.73439e+06
pucch_detector_revb,eco_share,0.0174228
pucch_detector_revb,excepted_endpoints,748
pucch_detector_revb,exceptions,16
pucch_detector_revb,hold_slack_ns,0.053444
pucch_detector_revb,max_delays_ns,8
pucch_detector_revb,period_ns,8.138
pucch_detector_revb,power_mw,72.0118
pucch_detector_revb,setup_slack_ns,0.186703
pucch_detector_revb,synth_cells,58052
pucch_detector_revb,timed_endpoints,60838
pucch_detector_revb,wire_length_um,6.00099e+06
