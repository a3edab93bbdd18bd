name,figure,value
pucch_detector,bench_f1_latency_cycles,2322
pucch_detector,bench_prb_slot_cycles,336
pucch_detector,cell_area_um2,1.4331e+06
pucch_detector,core_area_um2,4.49818e+06
pucch_detector,die_area_um2,4.59246e+06
pucch_detector,hold_slack_ns,0.073536
pucch_detector,period_ns,8.138
pucch_detector,power_mw,63.8794
pucch_detector,setup_slack_ns,-0.119915
pucch_detector,synth_cells,55593
pucch_detector,wire_length_um,5.91808e+06
