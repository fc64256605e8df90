{
  "top": "dve",
  "files": [
    "rtl/dve.v",
    "rtl/dve_apb.v",
    "rtl/dve_bitcount.v",
    "rtl/dve_class.v",
    "rtl/dve_clock_gate.v",
    "rtl/dve_ctrl.v",
    "rtl/dve_dct.v",
    "rtl/dve_dct_multiples.v",
    "rtl/dve_dct_pass.v",
    "rtl/dve_dct_transpose.v",
    "rtl/dve_dct_weight.v",
    "rtl/dve_in.v",
    "rtl/dve_lane.v",
    "rtl/dve_motion.v",
    "rtl/dve_out.v",
    "rtl/dve_pack.v",
    "rtl/dve_pack_coder.v",
    "rtl/dve_pack_spill.v",
    "rtl/dve_pack_stream.v",
    "rtl/dve_reset_sync.v",
    "rtl/dve_select.v",
    "rtl/dve_sram_256x32.v",
    "rtl/dve_sram_512x32.v",
    "rtl/dve_sram_512x64.v",
    "rtl/dve_sync.v",
    "rtl/dve_transform.v",
    "rtl/dve_transform_write.v",
    "rtl/dve_trial.v",
    "rtl/dve_vlc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "dve_tb",
    "files": [
      "tb/dve_tb.sv"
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
      "+test=stall",
      "+test=flat_first",
      "+test=caption",
      "+test=noise",
      "+test=modes",
      "+test=framing",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=commits",
      "+test=budget",
      "+test=status_saturation"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dve_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dve_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
