{
  "top": "raiatea_npu",
  "files": [
    "build/eco3/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "raiatea_npu_tb",
    "files": [
      "build/eco3/src/tb/ring_master.sv",
      "build/eco3/src/tb/raiatea_npu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=power_virus",
      "+test=smoke,eco_bist_partial_load",
      "+test=sparse_fill,eco2_clear_frame_err,eco2_drop",
      "+test=narrow,eco2_bist,eco3_even_g_rate",
      "+test=order,eco2_back_to_back,eco2_two_write",
      "+test=saturate,eco2_clear_ecc,eco2_config,eco2_clear_decode",
      "+test=long_codes,eco2_clear_frame,eco2_clear_once",
      "+test=ecc,eco_bist_busy",
      "+test=mbist,eco_bist_reload,eco_mbist_mode_only,eco3_mode_after_load",
      "+test=reset_core,eco_bist_core_reset",
      "+test=reset_ring,eco_bist_ring_reset,eco2_ring_reset",
      "+test=reset_short,eco_bist_last_word,eco2_core_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/npu_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/raiatea_npu_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Energy-Efficient Accelerator with Relative-Indexing Memory for Sparse Compressed Convolutional Neural Network, sections II and II.C"
    ]
  }
}