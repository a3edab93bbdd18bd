{
  "top": "pucch_detector",
  "files": [
    "build/eco/src/rtl/pucch_pkg.sv",
    "build/eco/src/rtl/bist_mux.sv",
    "build/eco/src/rtl/cfg_ring.sv",
    "build/eco/src/rtl/chan_est.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/corr_lane.sv",
    "build/eco/src/rtl/corr_store.sv",
    "build/eco/src/rtl/cs_hopping.sv",
    "build/eco/src/rtl/desc_table.sv",
    "build/eco/src/rtl/f2_soft_bit.sv",
    "build/eco/src/rtl/grid_bank.sv",
    "build/eco/src/rtl/lane_derotator.sv",
    "build/eco/src/rtl/lane_despread.sv",
    "build/eco/src/rtl/lane_dft12.sv",
    "build/eco/src/rtl/lane_drain.sv",
    "build/eco/src/rtl/lane_list.sv",
    "build/eco/src/rtl/lane_scale.sv",
    "build/eco/src/rtl/lane_window.sv",
    "build/eco/src/rtl/mrc_detect.sv",
    "build/eco/src/rtl/mrc_half.sv",
    "build/eco/src/rtl/pucch_detector.sv",
    "build/eco/src/rtl/re_writer.sv",
    "build/eco/src/rtl/reset_stage.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/result_buffer.sv",
    "build/eco/src/rtl/rm_decoder.sv",
    "build/eco/src/rtl/seq_decode_list.sv",
    "build/eco/src/rtl/seq_walker.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_256x48.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pucch_detector_tb",
    "files": [
      "build/eco/src/tb/pucch_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=workload +case_dir=build/eco/src/tests/cases",
      "+case=apply_race,stall +case_dir=build/eco/src/tests/cases",
      "+case=backpressure,antenna_interferer,refused_slot +case_dir=build/eco/src/tests/cases",
      "+case=bist,bist_decode,antenna_count +case_dir=build/eco/src/tests/cases",
      "+case=f1_shifts,delay +case_dir=build/eco/src/tests/cases",
      "+case=f2_full,scramble +case_dir=build/eco/src/tests/cases",
      "+case=dtx_full,s_odd +case_dir=build/eco/src/tests/cases",
      "+case=tags,page_loss,lost_even +case_dir=build/eco/src/tests/cases",
      "+case=reset_core,antenna_apply +case_dir=build/eco/src/tests/cases",
      "+case=reset_ring +case_dir=build/eco/src/tests/cases",
      "+case=test_mode,antenna_all_off +case_dir=build/eco/src/tests/cases",
      "+case=prb4 +case_dir=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/pucch_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_f1_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Implementing Correlators for the SKA"
    ]
  }
}
