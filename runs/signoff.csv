name,figure,value
pucch_detector,bench_f1_latency_cycles,2321
pucch_detector,bench_prb_slot_cycles,336
pucch_detector,cell_area_um2,1.53703e+06
pucch_detector,core_area_um2,4.63864e+06
pucch_detector,die_area_um2,4.73439e+06
pucch_detector,excepted_endpoints,748
pucch_detector,exceptions,16
pucch_detector,hold_slack_ns,0.067312
pucch_detector,max_delays_ns,8
pucch_detector,period_ns,8.138
pucch_detector,power_mw,72.5026
pucch_detector,setup_slack_ns,0.224431
pucch_detector,synth_cells,58167
pucch_detector,timed_endpoints,60838
pucch_detector,wire_length_um,6.21805e+06
pucch_detector_a1,bench_f1_latency_cycles,2321
pucch_detector_a1,bench_prb_slot_cycles,336
pucch_detector_a1,cell_area_um2,1.53703e+06
pucch_detector_a1,core_area_um2,4.63864e+06
pucch_detector_a1,die_area_um2,4.73439e+06
pucch_detector_a1,excepted_endpoints,764
pucch_detector_a1,exceptions,16
pucch_detector_a1,hold_slack_ns,0.06731
pucch_detector_a1,max_delays_ns,8
pucch_detector_a1,period_ns,8.138
pucch_detector_a1,power_mw,72.5301
pucch_detector_a1,setup_slack_ns,0.221348
pucch_detector_a1,synth_cells,57994
pucch_detector_a1,timed_endpoints,60854
pucch_detector_a1,wire_length_um,6.23308e+06
pucch_detector_b1,bench_f1_latency_cycles,2321
pucch_detector_b1,bench_prb_slot_cycles,336
pucch_detector_b1,cell_area_um2,1.54614e+06
pucch_detector_b1,core_area_um2,4.63864e+06
pucch_detector_b1,die_area_um2,4.73439e+06
pucch_detector_b1,excepted_endpoints,764
pucch_detector_b1,exceptions,16
pucch_detector_b1,hold_slack_ns,0.023259
pucch_detector_b1,max_delays_ns,8
pucch_detector_b1,period_ns,8.138
pucch_detector_b1,power_mw,72.6393
pucch_detector_b1,setup_slack_ns,0.139941
pucch_detector_b1,synth_cells,57994
pucch_detector_b1,timed_endpoints,60854
pucch_detector_b1,wire_length_um,6.18802e+06
pucch_detector_revb,bench_f1_latency_cycles,2321
pucch_detector_revb,bench_prb_slot_cycles,336
pucch_detector_revb,cell_area_um2,1.54614e+06
pucch_detector_revb,core_area_um2,4.63864e+06
pucch_detector_revb,die_area_um2,4.73439e+06
pucch_detector_revb,eco_share,0.0141189
pucch_detector_revb,excepted_endpoints,748
pucch_detector_revb,exceptions,16
pucch_detector_revb,hold_slack_ns,0.023258
pucch_detector_revb,max_delays_ns,8
pucch_detector_revb,period_ns,8.138
pucch_detector_revb,power_mw,72.6109
pucch_detector_revb,setup_slack_ns,0.169819
pucch_detector_revb,synth_cells,58167
pucch_detector_revb,timed_endpoints,60838
pucch_detector_revb,wire_length_um,6.17296e+06
