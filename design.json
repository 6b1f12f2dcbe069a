{
  "top": "albacore_iqc",
  "files": [
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_reset_sync.sv",
    "rtl/iqc_sram_512x64.sv",
    "rtl/iqc_link.sv",
    "rtl/iqc_init.sv",
    "rtl/iqc_lane_correct.sv",
    "rtl/iqc_cordic.sv",
    "rtl/iqc_lane_moments.sv",
    "rtl/iqc_lane_memory.sv",
    "rtl/iqc_lane.sv",
    "rtl/iqc_fit_pkg.sv",
    "rtl/iqc_fit_regfile.sv",
    "rtl/iqc_fit_mul.sv",
    "rtl/iqc_fit_adder.sv",
    "rtl/iqc_fit_seeds.sv",
    "rtl/iqc_fit_capture.sv",
    "rtl/iqc_fit_seq.sv",
    "rtl/iqc_fit_writeback.sv",
    "rtl/iqc_fit.sv",
    "rtl/iqc_config.sv",
    "rtl/albacore_iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "iqc_tb",
    "files": [
      "tb/iqc_model_pkg.sv",
      "tb/iqc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=errors",
      "+test=degenerate",
      "+test=kvalues",
      "+test=short +seed=1",
      "+test=short +seed=2",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=corrsat",
      "+test=corrsat_full"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iqc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/albacore_iqc_func.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
