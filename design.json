{
  "top": "acc",
  "files": [
    "rtl/acc_channel_filter.v",
    "rtl/acc_clock_gate.v",
    "rtl/acc_complex_multiply.v",
    "rtl/acc_cordic.v",
    "rtl/acc_crossing.v",
    "rtl/acc_front_end.v",
    "rtl/acc_lane.v",
    "rtl/acc_lane_lfsr.v",
    "rtl/acc_nlms.v",
    "rtl/acc_reset_sync.v",
    "rtl/acc_ring.v",
    "rtl/acc_sequencer.v",
    "rtl/acc_side_tracker.v",
    "rtl/acc_sram_1p64x64.v",
    "rtl/acc_sram_2p256x32.v",
    "rtl/acc_sync.v",
    "rtl/acc_wanted_delay.v",
    "rtl/acc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "acc_tb",
    "files": [
      "tb/acc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_side",
      "+test=appear_vanish",
      "+test=freq_offset",
      "+test=ring_access",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=core_reset_ring_stop",
      "+test=overrun",
      "+test=full_scale",
      "+test=strong_wanted"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/acc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": 124
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}