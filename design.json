{
  "top": "liard_csm",
  "files": [
    "rtl/csm_pkg.sv",
    "rtl/csm_front_constants_pkg.sv",
    "rtl/csm_pss_reference_pkg.sv",
    "rtl/csm_sss_constants_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/apb_slave.sv",
    "rtl/band_input.sv",
    "rtl/band_regs.sv",
    "rtl/burst_timer.sv",
    "rtl/cell_table.sv",
    "rtl/cfg_chain.sv",
    "rtl/cfg_stage.sv",
    "rtl/cic_decimator.sv",
    "rtl/core_regs.sv",
    "rtl/csm_band.sv",
    "rtl/csm_clock_gate.sv",
    "rtl/csm_maf.sv",
    "rtl/csm_pfloat_convert.sv",
    "rtl/csm_reset_sync.sv",
    "rtl/csm_sram_256x32.sv",
    "rtl/csm_sram_256x64.sv",
    "rtl/csm_sram_512x32.sv",
    "rtl/csm_sram_64x64.sv",
    "rtl/csm_sync.sv",
    "rtl/halfband_decimator.sv",
    "rtl/history_ctrl.sv",
    "rtl/input_power.sv",
    "rtl/liard_csm.sv",
    "rtl/loop_slice.sv",
    "rtl/loop_state.sv",
    "rtl/nco_mixer.sv",
    "rtl/pss_correlator.sv",
    "rtl/pss_detector.sv",
    "rtl/record_chain.sv",
    "rtl/record_stage.sv",
    "rtl/report_chain.sv",
    "rtl/report_queue.sv",
    "rtl/report_stage.sv",
    "rtl/sss_detector.sv",
    "rtl/sss_intake.sv",
    "rtl/sss_multiplier.sv",
    "rtl/sss_search.sv",
    "rtl/sss_transform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "liard_csm_tb",
    "files": [
      "model/csm_model_pkg.sv",
      "model/csm_loop_model_pkg.sv",
      "model/csm_front_model_pkg.sv",
      "model/csm_detect_model_pkg.sv",
      "tb/csm_tb_pkg.sv",
      "tb/liard_csm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=collisions",
      "+test=hypotheses",
      "+test=loop_params",
      "+test=queue_full",
      "+test=registers",
      "+test=peak_window",
      "+test=turns",
      "+test=beside",
      "+test=chain"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/csm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "csm_band"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/liard_csm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gain_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
