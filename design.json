{
  "top": "braga_irc",
  "files": [
    "rtl/irc_sync.v",
    "rtl/irc_reset_sync.v",
    "rtl/irc_clock_gate.v",
    "rtl/irc_mbist_collar.v",
    "rtl/irc_sram_2p.v",
    "rtl/irc_sram_1p.v",
    "rtl/irc_mbist.v",
    "rtl/irc_regs.v",
    "rtl/irc_input.v",
    "rtl/irc_tile_buffer.v",
    "rtl/irc_estimator.v",
    "rtl/irc_cov_valid.v",
    "rtl/irc_cov_smooth.v",
    "rtl/irc_cov_band_a.v",
    "rtl/irc_cov_band_b.v",
    "rtl/irc_cov_store.v",
    "rtl/irc_rsqrt.v",
    "rtl/irc_reliability.v",
    "rtl/irc_solver.v",
    "rtl/irc_lane.v",
    "rtl/irc_feedback.v",
    "rtl/irc_symbol_buffer.v",
    "rtl/braga_irc.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_cfg",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "braga_irc_tb",
    "files": [
      "tb/braga_irc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed",
      "+test=backpressure",
      "+test=regs",
      "+test=resets",
      "+test=bist",
      "+test=errors",
      "+test=noisefree",
      "+test=bistdrain",
      "+test=cases",
      "+test=firstslot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/irc_arith.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_interval_cycles",
    "claimed": 96
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
