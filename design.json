{
  "top": "pucch_detector",
  "files": [
    "rtl/pucch_pkg.sv",
    "rtl/bist_mux.sv",
    "rtl/cfg_ring.sv",
    "rtl/chan_est.sv",
    "rtl/clock_gate.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_store.sv",
    "rtl/cs_hopping.sv",
    "rtl/desc_table.sv",
    "rtl/f2_soft_bit.sv",
    "rtl/grid_bank.sv",
    "rtl/lane_derotator.sv",
    "rtl/lane_despread.sv",
    "rtl/lane_dft12.sv",
    "rtl/lane_drain.sv",
    "rtl/lane_list.sv",
    "rtl/lane_scale.sv",
    "rtl/lane_window.sv",
    "rtl/mrc_detect.sv",
    "rtl/mrc_half.sv",
    "rtl/pucch_detector.sv",
    "rtl/re_writer.sv",
    "rtl/reset_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/result_buffer.sv",
    "rtl/rm_decoder.sv",
    "rtl/seq_decode_list.sv",
    "rtl/seq_walker.sv",
    "rtl/sequencer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv"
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
      "tb/pucch_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=workload",
      "+case=apply_race,stall",
      "+case=backpressure,refused_slot",
      "+case=bist,bist_decode",
      "+case=f1_shifts,delay",
      "+case=f2_full,scramble",
      "+case=dtx_full,s_odd",
      "+case=tags,page_loss,lost_even",
      "+case=reset_core",
      "+case=reset_ring",
      "+case=test_mode",
      "+case=prb4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pucch_model.py",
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
